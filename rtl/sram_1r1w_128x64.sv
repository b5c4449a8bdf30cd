// Register file macro, 128 rows of 64 bits

module sram_1r1w_128x64 (
  input  logic        clock,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Hold reads off in reset
  // The read and write enables come from registers that power up arbitrary, so at an edge before the reset
  // has cleared them a read could meet a write of the same row, which the macro does not allow.
  fakeregfile_128x64 macro (
    .rclk(clock),
    .ren_in(read_enable && !reset),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(clock),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
