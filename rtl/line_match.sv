// Store line match and entry allocation

module line_match #(
  parameter int ENTRIES = 48
) (
  input  logic                     clk,
  input  logic                     core_reset,

  // Request in W0
  input  logic                     request_valid,
  input  logic [1:0][39:0]         request_line_addr,

  // Entry state
  input  logic [ENTRIES-1:0][39:0] entry_line_addr,
  input  logic [ENTRIES-1:0]       entry_open,
  input  logic [ENTRIES-1:0]       entry_idle,

  // Match stage, combinational
  output logic [ENTRIES-1:0]       match_hit,
  output logic                     match_miss,
  output logic [5:0]               allocate_entry,
  output logic [ENTRIES-1:0]       candidate,

  // Match result register
  output logic                     match_valid,
  output logic [5:0]               match_entry,
  output logic                     match_allocated,
  output logic [ENTRIES-1:0]       match_onehot,
  output logic [ENTRIES-1:0]       allocated,

  output logic [6:0]               free_entries,
  output logic [6:0]               free_now
);

  logic [ENTRIES-1:0] candidate_q;
  logic [ENTRIES-1:0] hit_q;
  logic [ENTRIES-1:0] offered_q;
  logic [5:0]         candidate_entry_q;
  logic               candidate_valid_q;
  logic [ENTRIES-1:0] choice_pool;
  logic [ENTRIES-1:0] choice;
  logic [5:0]         choice_entry;
  logic [5:0]         hit_entry;
  logic [6:0]         free_count;
  logic [ENTRIES-1:0] free_exact;
  logic               replace;

  // Compare the line with every open entry
  for (genvar e = 0; e < ENTRIES; e++) begin : compare
    assign match_hit[e] = request_valid && entry_open[e] && (entry_line_addr[e] == request_line_addr[e / ((ENTRIES + 1) / 2)]);
  end

  assign match_miss = request_valid && !(|match_hit);

  // Allocate the entry chosen a cycle ahead
  assign allocate_entry = candidate_entry_q;
  assign candidate = candidate_q;

  // Choose the next free entry
  // The choice leaves out the entry offered in this cycle and is formed from registers before the match
  // result. A miss takes the offered entry and the choice replaces it, a hit keeps it on offer, so every
  // free entry can be used.
  assign free_exact = entry_idle & ~allocated;
  assign choice_pool = free_exact & ~candidate_q;

  always_comb begin
    choice = '0;
    choice_entry = 6'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (choice_pool[e]) begin
        choice = '0;
        choice[e] = 1'b1;
        choice_entry = 6'(e);
      end
    end
  end

  assign replace = match_miss || !candidate_valid_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_q <= '0;
      candidate_entry_q <= 6'd0;
      candidate_valid_q <= 1'b0;
    end else if (replace) begin
      candidate_q <= choice;
      candidate_entry_q <= choice_entry;
      candidate_valid_q <= |choice_pool;
    end
  end

  // Encode the hit entry
  always_comb begin
    hit_entry = 6'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_entry = hit_entry | (match_hit[e] ? 6'(e) : 6'd0);
    end
  end

  // Register the match result
  always_ff @(posedge clk) begin
    if (core_reset) begin
      match_valid <= 1'b0;
      match_entry <= 6'd0;
      match_allocated <= 1'b0;
      hit_q <= '0;
      offered_q <= '0;
    end else begin
      match_valid <= request_valid;
      match_entry <= hit_entry | (match_miss ? candidate_entry_q : 6'd0);
      match_allocated <= match_miss;
      hit_q <= match_hit;
      offered_q <= candidate_q;
    end
  end

  // Give the allocation to the entries a cycle later
  // Only the miss flop is loaded at the end of the loop. The entries take the allocated entry from these
  // registers, and count it as valid and open from the next cycle on.
  assign allocated = match_allocated ? offered_q : '0;
  assign match_onehot = hit_q | allocated;

  // Count free entries
  // The exact count feeds the ready decision in this cycle. The registered count, one cycle old, feeds the
  // eviction reserve.
  always_comb begin
    free_count = 7'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + 7'(free_exact[e]);
    end
  end

  assign free_now = free_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_entries <= 7'd0;
    end else begin
      free_entries <= free_count;
    end
  end

  // Check the match
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(match_miss && !candidate_valid_q));
      assert ((match_hit & (match_hit - 1'b1)) == '0);
    end
  end

endmodule
