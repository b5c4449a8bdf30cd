rtl/reset_sync.sv
tests/unit/reset_sync_tb.sv
