// Reset synchronizer unit test

module reset_sync_tb;

  logic clock = 1'b0;
  logic reset_in_n = 1'b0;
  logic scan_mode = 1'b0;
  logic reset_sync_n;
  logic reset;
  int   errors = 0;

  reset_sync dut (
    .clock(clock),
    .reset_in_n(reset_in_n),
    .scan_mode(scan_mode),
    .reset_sync_n(reset_sync_n),
    .reset(reset)
  );

  always #5 clock = !clock;

  task automatic expect_outputs(input string label, input logic sync_n_expected, input logic reset_expected);
    if (reset_sync_n !== sync_n_expected || reset !== reset_expected) begin
      $error("%s: reset_sync_n %b reset %b, expected %b %b", label, reset_sync_n, reset, sync_n_expected, reset_expected);
      errors++;
    end
  endtask

  // Count edges after the port rises
  task automatic check_release();
    #2 reset_in_n = 1'b1;
    expect_outputs("after the port rises", 1'b0, 1'b1);
    @(posedge clock);
    #1 expect_outputs("after edge 1", 1'b0, 1'b1);
    @(posedge clock);
    #1 expect_outputs("after edge 2", 1'b0, 1'b1);
    @(posedge clock);
    #1 expect_outputs("after edge 3", 1'b0, 1'b1);
    @(posedge clock);
    #1 expect_outputs("after edge 4", 1'b1, 1'b0);
    repeat (3) @(posedge clock);
    #1 expect_outputs("in operation", 1'b1, 1'b0);
  endtask

  initial begin
    $display("reset_sync: power-up with the port low");
    repeat (4) @(posedge clock);
    #1 expect_outputs("in reset", 1'b0, 1'b1);

    $display("reset_sync: release edges");
    @(negedge clock);
    check_release();

    $display("reset_sync: asynchronous assertion between edges");
    @(negedge clock);
    #1 reset_in_n = 1'b0;
    #0.1 expect_outputs("at once", 1'b0, 1'b0);
    @(posedge clock);
    #1 expect_outputs("after edge 1", 1'b0, 1'b0);
    @(posedge clock);
    #1 expect_outputs("after edge 2", 1'b0, 1'b1);

    $display("reset_sync: release just after an edge");
    @(posedge clock);
    check_release();

    $display("reset_sync: pulse between edges");
    @(negedge clock);
    reset_in_n = 1'b0;
    #0.1 expect_outputs("pulse, at once", 1'b0, 1'b0);
    #0.1 reset_in_n = 1'b1;
    @(posedge clock);
    #1 expect_outputs("pulse, after edge 1", 1'b0, 1'b0);
    @(posedge clock);
    #1 expect_outputs("pulse, after edge 2", 1'b0, 1'b1);
    @(posedge clock);
    #1 expect_outputs("pulse, after edge 3", 1'b0, 1'b1);
    @(posedge clock);
    #1 expect_outputs("pulse, after edge 4", 1'b1, 1'b0);

    $display("reset_sync: scan mode hands the port to the handshake gate only");
    scan_mode = 1'b1;
    #1 expect_outputs("scan, port high", 1'b1, 1'b0);
    reset_in_n = 1'b0;
    #0.1 expect_outputs("scan, port low", 1'b0, 1'b0);
    @(posedge clock);
    @(posedge clock);
    #1 expect_outputs("scan, two edges after the port fell", 1'b0, 1'b1);
    reset_in_n = 1'b1;
    #0.1 expect_outputs("scan, port high again", 1'b1, 1'b1);

    if (errors != 0) begin
      $fatal(1, "reset_sync: FAIL, %0d errors", errors);
    end
    $display("reset_sync: PASS");
    $finish;
  end

endmodule
