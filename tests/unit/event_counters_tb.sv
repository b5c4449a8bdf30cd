// Event counter unit test

module event_counters_tb;

  localparam int COUNTERS = 9;

  logic        clk = 1'b0;
  logic        core_reset = 1'b1;
  logic        scan_enable = 1'b0;
  logic        counter_clear = 1'b0;
  logic [8:0]  events = '0;
  logic [3:0]  counter_select = '0;
  logic [31:0] counter_value;
  int unsigned expected [COUNTERS];
  int          errors = 0;

  event_counters dut (
    .clk(clk),
    .core_reset(core_reset),
    .scan_enable(scan_enable),
    .counter_clear(counter_clear),
    .event_store(events[0]),
    .event_alloc(events[1]),
    .event_make_unique(events[2]),
    .event_read_unique(events[3]),
    .event_full_line(events[4]),
    .event_line_write(events[5]),
    .event_snoop(events[6]),
    .event_fallback_snoop(events[7]),
    .event_fallback_evict(events[8]),
    .counter_select(counter_select),
    .counter_value(counter_value)
  );

  always #0.5 clk = !clk;

  // Keep the expected counts
  always @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_reset || counter_clear) begin
        expected[i] = 0;
      end else if (events[i]) begin
        expected[i] = expected[i] + 1;
      end
    end
  end

  // Drive random strobes for a number of cycles
  task automatic random_events(input int cycles, input int percent);
    repeat (cycles) begin
      @(negedge clk);
      for (int i = 0; i < COUNTERS; i++) begin
        events[i] = ($urandom_range(99) < percent);
      end
    end
    @(negedge clk);
    events = '0;
  endtask

  // Read every select value through the registered mux
  task automatic check_counters(input string label);
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      counter_select = 4'(i);
      @(negedge clk);
      if (i < COUNTERS && counter_value !== expected[i]) begin
        $error("%s: counter %0d is %0d, expected %0d", label, i, counter_value, expected[i]);
        errors++;
      end
      if (i >= COUNTERS && counter_value !== 32'd0) begin
        $error("%s: select %0d reads %0d, expected 0", label, i, counter_value);
        errors++;
      end
    end
  endtask

  initial begin
    $display("event_counters: reset");
    repeat (3) @(negedge clk);
    core_reset = 1'b0;
    check_counters("after reset");

    $display("event_counters: sparse and dense events");
    random_events(200, 10);
    check_counters("sparse events");
    random_events(300, 90);
    check_counters("dense events");

    $display("event_counters: clear during events");
    fork
      random_events(40, 50);
      begin
        repeat (20) @(negedge clk);
        counter_clear = 1'b1;
        repeat (2) @(negedge clk);
        counter_clear = 1'b0;
      end
    join
    check_counters("clear");

    $display("event_counters: scan enable opens every gate");
    scan_enable = 1'b1;
    random_events(100, 30);
    check_counters("scan enable");
    scan_enable = 1'b0;

    $display("event_counters: core reset in mid-traffic");
    fork
      random_events(60, 50);
      begin
        repeat (30) @(negedge clk);
        core_reset = 1'b1;
        repeat (3) @(negedge clk);
        core_reset = 1'b0;
      end
    join
    check_counters("core reset");

    $display("event_counters: wrap at 32 bits");
    force dut.request_counter[0].value = 32'hffff_fffe;
    @(negedge clk);
    release dut.request_counter[0].value;
    expected[0] = 32'hffff_fffe;
    events[0] = 1'b1;
    repeat (3) @(negedge clk);
    events[0] = 1'b0;
    check_counters("wrap");

    if (errors != 0) begin
      $fatal(1, "event_counters: FAIL, %0d errors", errors);
    end
    $display("event_counters: PASS");
    $finish;
  end

endmodule
