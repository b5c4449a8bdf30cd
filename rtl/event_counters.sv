// Event counters

module event_counters (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_enable,
  input  logic        counter_clear,
  input  logic        event_store,
  input  logic        event_alloc,
  input  logic        event_make_unique,
  input  logic        event_read_unique,
  input  logic        event_full_line,
  input  logic        event_line_write,
  input  logic        event_snoop,
  input  logic        event_fallback_snoop,
  input  logic        event_fallback_evict,
  input  logic [3:0]  counter_select,
  output logic [31:0] counter_value
);

  localparam int COUNTERS = 9;
  localparam int TABLE_BITS = 16 * 32;

  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0][31:0] count;
  logic [15:0][31:0]   count_table;
  logic                clear;
  logic                request_enable;
  logic                line_enable;
  logic                snoop_enable;
  logic                request_clock;
  logic                line_clock;
  logic                snoop_clock;

  // Order events as the register map
  assign events = {
    event_fallback_evict,
    event_fallback_snoop,
    event_snoop,
    event_line_write,
    event_full_line,
    event_read_unique,
    event_make_unique,
    event_alloc,
    event_store
  };

  assign clear = core_reset || counter_clear;

  // Gate each counter group
  assign request_enable = clear || (|events[3:0]);
  assign line_enable = clear || (|events[5:4]);
  assign snoop_enable = clear || (|events[8:6]);

  clock_gate request_gate (
    .clock(clk),
    .enable(request_enable),
    .test_enable(scan_enable),
    .gated_clock(request_clock)
  );

  clock_gate line_gate (
    .clock(clk),
    .enable(line_enable),
    .test_enable(scan_enable),
    .gated_clock(line_clock)
  );

  clock_gate snoop_gate (
    .clock(clk),
    .enable(snoop_enable),
    .test_enable(scan_enable),
    .gated_clock(snoop_clock)
  );

  // Count request events
  for (genvar i = 0; i < 4; i++) begin : request_counter
    logic [31:0] value;

    always_ff @(posedge request_clock) begin
      if (clear) begin
        value <= 32'd0;
      end else if (events[i]) begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // Count line events
  for (genvar i = 4; i < 6; i++) begin : line_counter
    logic [31:0] value;

    always_ff @(posedge line_clock) begin
      if (clear) begin
        value <= 32'd0;
      end else if (events[i]) begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // Count snoop and fallback events
  for (genvar i = 6; i < COUNTERS; i++) begin : snoop_counter
    logic [31:0] value;

    always_ff @(posedge snoop_clock) begin
      if (clear) begin
        value <= 32'd0;
      end else if (events[i]) begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // Register the selected counter
  // The counters are padded with zeros to every select value, so that no select reads past the last one.
  assign count_table = TABLE_BITS'(count);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      counter_value <= 32'd0;
    end else begin
      counter_value <= count_table[counter_select];
    end
  end

endmodule
