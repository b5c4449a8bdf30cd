// Reset synchronizer

module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_sync_n,
  output logic reset
);

  logic stage_first;
  logic stage_second;
  logic hold_first;
  logic hold_second;

  // Clear asynchronously, release on the second edge
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Delay the logic reset by two plain flops
  // These flops carry the synchronized reset to every register and to the other domain, so no register
  // and no cross-domain path sees the asynchronous assertion. They take the synchronizer's own output and
  // are scan flops, so in test mode the chains set the logic reset and the port reaches no register's data.
  always_ff @(posedge clock) begin
    hold_first <= stage_second;
    hold_second <= hold_first;
  end

  assign reset = !hold_second;

  // Close the ports until the logic reset ends
  // The synchronizer output falls at once and rises at edge 2, and the logic reset ends at edge 4. After a
  // pulse that ends before A2 the logic reset starts only once the port has risen, so the ports follow both.
  assign reset_sync_n = scan_mode ? reset_in_n : (stage_second && hold_second);

endmodule
