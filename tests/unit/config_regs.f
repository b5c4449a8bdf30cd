rtl/reset_sync.sv
rtl/config_regs.sv
tests/unit/config_regs_tb.sv
