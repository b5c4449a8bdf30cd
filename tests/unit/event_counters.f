sim/ICGx1_ASAP7_75t_L.sv
rtl/clock_gate.sv
rtl/event_counters.sv
tests/unit/event_counters_tb.sv
