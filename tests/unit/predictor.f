sim/fakeregfile_128x64.sv
rtl/sram_1r1w_128x64.sv
rtl/store_predictor.sv
tests/unit/predictor_tb.sv
