// Register file macro model, 128 rows of 64 bits

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        collision;

  // Fill rows with an address pattern
  // Silicon powers up with arbitrary contents, so every row starts non-zero and the design must clear
  // what it reads before it trusts it.
  initial begin
    for (int row = 0; row < 128; row++) begin
      memory[row] = 64'h9e37_79b9_7f4a_7c15 * 64'(row + 1);
    end
  end

  // Flag a read of the row being written
  // The two clocks are tied in every use, so a collision is a read and a write of one row at one edge.
  assign collision = ren_in && wen_in && (raddr_in == waddr_in);

  // Read the row
  // A colliding read returns the inverted row, so a design that depends on it fails visibly.
  always @(posedge rclk) begin
    if (ren_in) begin
      assert (!collision)
      else $error("fakeregfile_128x64: row %0d read and written at one edge", raddr_in);
      rdata_out <= collision ? ~memory[raddr_in] : memory[raddr_in];
    end
  end

  // Write under the bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
