// Store request and beat intake

module store_intake #(
  parameter int ENTRIES = 48,
  parameter int PAIR_DEPTH = 8,
  parameter int PLACES = 8
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         core_reset_sync_n,
  input  logic         scan_enable,

  // West ports
  input  logic         st_req_valid,
  output logic         st_req_ready,
  input  logic [39:0]  st_req_line_addr,
  input  logic [19:0]  st_req_pc_hash,
  input  logic         st_beat_valid,
  input  logic         st_beat_half,
  input  logic [255:0] st_beat_data,
  input  logic [31:0]  st_beat_byte_en,
  output logic         st_credit,

  // Request in W0
  output logic         request_valid,
  output logic [39:0]  request_line_addr,
  output logic [19:0]  request_pc_hash,
  output logic [1:0][39:0] request_compare_line_addr,
  output logic         request_test_valid,
  output logic [39:0]  request_test_line_addr,

  // Causes of a cycle with ready low
  input  logic         sweep_busy,
  input  logic         train_hold,
  input  logic         slot_hold,
  input  logic         close_hold,
  input  logic [6:0]   free_now,

  // Result of the match stage
  input  logic         match_valid,
  input  logic [5:0]   match_entry,
  input  logic [ENTRIES-1:0] match_onehot,

  // Beat paired with its entry
  output logic         beat_valid,
  output logic [5:0]   beat_entry,
  output logic [ENTRIES-1:0] beat_onehot,
  output logic         beat_half,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_byte_en,
  output logic [7:0]   beat_banks,
  output logic         next_beat_valid,
  output logic         next_beat_half,

  // Waiting fill beats
  input  logic [3:0]   fill_waiting,
  input  logic [3:0]   fill_unread
);

  localparam int PAIR_BITS = $clog2(PAIR_DEPTH);
  localparam int COUNT_BITS = $clog2(PAIR_DEPTH + 1);
  localparam int PLACE_BITS = $clog2(PLACES + 1);

  logic                  ready_q;
  logic                  ready_next;
  logic                  entries_enough;
  logic                  request_taken;
  logic [COUNT_BITS-1:0] unpaired;
  logic                  b0_valid;
  logic                  b0_half;
  logic [255:0]          b0_data;
  logic [31:0]           b0_byte_en;
  logic                  b1_clock;
  logic                  b1_enable;
  logic [5:0]            pair_queue [PAIR_DEPTH];
  logic [PAIR_BITS-1:0]  pair_read_pointer;
  logic [PAIR_BITS-1:0]  pair_write_pointer;
  logic [COUNT_BITS-1:0] pair_count;
  logic                  pair_empty;
  logic                  pair_empty_copy;
  logic [5:0]            pair_head;
  logic [ENTRIES-1:0]    pair_head_onehot;
  logic [5:0]            pair_next_head;
  logic [COUNT_BITS-1:0] pair_count_next;
  logic                  pair_pop;
  logic                  pair_push;
  logic [PLACE_BITS-1:0] places_free;
  logic                  credit_q;
  logic                  credit_next;

  // Decode an entry number
  function automatic logic [ENTRIES-1:0] decode_entry(input logic [5:0] entry);
    logic [ENTRIES-1:0] onehot;
    for (int e = 0; e < ENTRIES; e++) begin
      onehot[e] = (entry == 6'(e));
    end
    return onehot;
  endfunction

  // Register the request port
  assign request_taken = st_req_valid && ready_q;

  // Copies of the line address split its fan-out: two feed half of the match stage's comparators each, one
  // the commit's comparators, and the first the entries' address registers.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
      request_line_addr <= 40'd0;
      request_pc_hash <= 20'd0;
      request_test_valid <= 1'b0;
      request_test_line_addr <= 40'd0;
      request_compare_line_addr <= '0;
    end else begin
      request_valid <= request_taken;
      request_line_addr <= st_req_line_addr;
      request_pc_hash <= st_req_pc_hash;
      request_test_valid <= request_taken;
      request_test_line_addr <= st_req_line_addr;
      request_compare_line_addr <= {2{st_req_line_addr}};
    end
  end

  // Count requests that wait for their beat
  // The count takes requests from the port register, and ready is decided two edges before the acceptance
  // that it allows, so three requests may still arrive on top of the count that it sees.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      unpaired <= '0;
    end else begin
      unpaired <= unpaired + COUNT_BITS'(request_valid) - COUNT_BITS'(beat_valid);
    end
  end

  // Decide ready one cycle ahead
  // The request in the match stage and one accepted at the next edge may each take a free entry before the
  // request that this decision admits reaches the match stage, which needs one more.
  assign entries_enough = (free_now > 7'(request_valid) + 7'(ready_q));
  assign ready_next = !sweep_busy && !train_hold && !slot_hold && !close_hold && entries_enough && (unpaired <= COUNT_BITS'(PAIR_DEPTH - 3));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign st_req_ready = ready_q && core_reset_sync_n;

  // Register the beat port
  always_ff @(posedge clk) begin
    if (core_reset) begin
      b0_valid <= 1'b0;
      b0_half <= 1'b0;
      b0_data <= 256'd0;
      b0_byte_en <= 32'd0;
    end else begin
      b0_valid <= st_beat_valid;
      b0_half <= st_beat_half;
      b0_data <= st_beat_data;
      b0_byte_en <= st_beat_byte_en;
    end
  end

  // Tell the fill path which half the next beat takes
  assign next_beat_valid = b0_valid;
  assign next_beat_half = b0_half;

  // Hold the beat for pairing
  assign b1_enable = b0_valid || core_reset;

  clock_gate beat_gate (
    .clock(clk),
    .enable(b1_enable),
    .test_enable(scan_enable),
    .gated_clock(b1_clock)
  );

  always_ff @(posedge b1_clock) begin
    if (core_reset) begin
      beat_half <= 1'b0;
      beat_data <= 256'd0;
      beat_byte_en <= 32'd0;
    end else begin
      beat_half <= b0_half;
      beat_data <= b0_data;
      beat_byte_en <= b0_byte_en;
    end
  end

  // Register one select for each data bank
  // Each of these drives the write multiplexers of one bank, so the beat register does not fan out to the
  // 1,100 multiplexer selects of both halves.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
      beat_banks <= 8'd0;
    end else begin
      beat_valid <= b0_valid;
      beat_banks <= b0_valid ? (b0_half ? 8'hf0 : 8'h0f) : 8'h00;
    end
  end

  // Pair the beat with the oldest unpaired request
  // A beat that arrived with its request finds the queue empty and takes the entry from the match result.
  // The queue's head and empty flag are registers, so the entry reaches the macros through one mux. The
  // empty flag has a copy for the 48 selects of the one-hot entry.
  assign beat_entry = pair_empty ? match_entry : pair_head;
  assign beat_onehot = pair_empty_copy ? match_onehot : pair_head_onehot;
  assign pair_pop = beat_valid && !pair_empty;
  assign pair_push = match_valid && !(beat_valid && pair_empty);
  assign pair_count_next = pair_count + COUNT_BITS'(pair_push) - COUNT_BITS'(pair_pop);
  assign pair_next_head = pair_queue[pair_read_pointer + PAIR_BITS'(1)];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int i = 0; i < PAIR_DEPTH; i++) begin
        pair_queue[i] <= 6'd0;
      end
      pair_read_pointer <= '0;
      pair_write_pointer <= '0;
      pair_count <= '0;
      pair_empty <= 1'b1;
      pair_empty_copy <= 1'b1;
      pair_head <= 6'd0;
      pair_head_onehot <= '0;
    end else begin
      if (pair_push) begin
        pair_queue[pair_write_pointer] <= match_entry;
        pair_write_pointer <= pair_write_pointer + PAIR_BITS'(1);
      end
      if (pair_pop) begin
        pair_read_pointer <= pair_read_pointer + PAIR_BITS'(1);
      end
      pair_count <= pair_count_next;
      pair_empty <= (pair_count_next == '0);
      pair_empty_copy <= (pair_count_next == '0);
      if (pair_pop && (pair_count == COUNT_BITS'(1))) begin
        pair_head <= match_entry;
        pair_head_onehot <= match_onehot;
      end else if (pair_pop) begin
        pair_head <= pair_next_head;
        pair_head_onehot <= decode_entry(pair_next_head);
      end else if (pair_empty) begin
        pair_head <= match_entry;
        pair_head_onehot <= match_onehot;
      end
    end
  end

  // Return a credit for each free place
  // One credit is held back for each fill beat that waits for the data banks, and two for each fill beat
  // whose mask read was held back, so that the store beats already credited are the last to take the port.
  assign credit_next = (5'(places_free) > (5'(fill_waiting) + 5'(fill_unread)));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      places_free <= PLACE_BITS'(PLACES);
      credit_q <= 1'b0;
    end else begin
      places_free <= places_free - PLACE_BITS'(credit_next) + PLACE_BITS'(beat_valid);
      credit_q <= credit_next;
    end
  end

  assign st_credit = credit_q && core_reset_sync_n;

  // Check the pairing
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(beat_valid && pair_empty && !match_valid));
      assert (!(pair_push && !pair_pop && (pair_count == COUNT_BITS'(PAIR_DEPTH))));
      assert (pair_empty == (pair_count == '0));
      assert (pair_empty_copy == pair_empty);
      assert (pair_empty || (pair_head == pair_queue[pair_read_pointer]));
    end
  end

endmodule
