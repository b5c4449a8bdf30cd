// Line commit and write-out

module line_writeout #(
  parameter int ENTRIES = 48
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     core_reset_sync_n,
  input  logic                     scan_enable,

  // Beat written at the next edge
  input  logic                     beat_valid,
  input  logic [5:0]               beat_entry,

  // Store-side mask
  output logic                     store_mask_read_enable,
  output logic [5:0]               store_mask_read_address,
  input  logic [63:0]              store_mask_read_data,

  // Entry state
  input  logic [ENTRIES-1:0]       test_ready,
  input  logic [ENTRIES-1:0]       commit_allowed,
  input  logic [ENTRIES-1:0]       commit_ready,
  input  logic [ENTRIES-1:0]       commit_ready_full,
  input  logic [ENTRIES-1:0]       entry_open_held,
  input  logic [ENTRIES-1:0][39:0] entry_line_addr,

  // Request in M1
  input  logic                     request_valid,
  input  logic [39:0]              request_line_addr,

  // Commit
  output logic                     commit_valid,
  output logic [5:0]               commit_entry,
  output logic                     commit_full,
  output logic [ENTRIES-1:0]       commit_onehot,
  output logic                     store_commit_valid,
  output logic [ENTRIES-1:0]       line_testing,
  output logic                     full_held_valid,
  output logic [5:0]               full_held_entry,

  // Data banks
  output logic                     bank_read_enable,
  output logic [5:0]               bank_read_address,
  input  logic [7:0][63:0]         bank_read_data,
  input  logic [7:0]               bank_write_enable,
  input  logic [7:0][5:0]          bank_write_address,

  // Line write launched at the next edge
  output logic                     write_launch,
  output logic [5:0]               write_entry,

  // East line write and west response
  output logic                     wr_valid,
  output logic [39:0]              wr_line_addr,
  output logic [511:0]             wr_data,
  output logic                     st_resp_valid,
  output logic [39:0]              st_resp_line_addr,

  output logic                     event_full_line,
  output logic                     event_line_write
);

  localparam int TABLE_BITS = 64 * 40;

  logic               test_valid;
  logic [5:0]         test_entry;
  logic               read_valid;
  logic [5:0]         read_entry;
  logic [ENTRIES-1:0] read_onehot;
  logic [39:0]        read_line_addr;
  logic               line_full;
  logic               read_hit;
  logic               read_test_ready;
  logic               read_allowed;
  logic               pick_early_valid;
  logic [5:0]         pick_early_entry;
  logic [ENTRIES-1:0] pick_early_onehot;
  logic               pick_valid;
  logic [5:0]         pick_entry;
  logic [ENTRIES-1:0] pick_onehot;
  logic [ENTRIES-1:0] pick_pool;
  logic [ENTRIES-1:0] pick_next;
  logic [5:0]         pick_next_entry;
  logic [39:0]        pick_line_addr;
  logic               pick_tested;
  logic               pick_hit;
  logic               state_commit_valid;
  logic               out_valid;
  logic [5:0]         out_entry;
  logic               out_full;
  logic [39:0]        out_line_addr;
  logic               wr_full;
  logic               wr_valid_q;
  logic               st_resp_valid_q;
  logic               wr_clock;
  logic [63:0][39:0]  line_addr_table;

  // Pad the line addresses to every entry number, so that no select reads past the last entry
  assign line_addr_table = TABLE_BITS'(entry_line_addr);

  // Remember the beat written at this edge
  always_ff @(posedge clk) begin
    if (core_reset) begin
      test_valid <= 1'b0;
      test_entry <= 6'd0;
    end else begin
      test_valid <= beat_valid;
      test_entry <= beat_entry;
    end
  end

  // Read its store-side mask row one edge later
  // When the next beat writes the same row at that edge the read is skipped, and that beat's own test
  // follows one edge later.
  assign store_mask_read_enable = test_valid && !(beat_valid && (beat_entry == test_entry));
  assign store_mask_read_address = test_entry;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      read_entry <= 6'd0;
      read_onehot <= '0;
      read_line_addr <= 40'd0;
    end else begin
      read_valid <= store_mask_read_enable;
      read_entry <= test_entry;
      for (int e = 0; e < ENTRIES; e++) begin
        read_onehot[e] <= (test_entry == 6'(e));
      end
      read_line_addr <= line_addr_table[test_entry];
    end
  end

  assign line_testing = read_valid ? read_onehot : '0;

  // Test the line and commit it full by stores
  // A request that hits the entry in this cycle keeps it open, and its beat tests again. The hit is found
  // by a comparator of its own on the tested entry's line address, fetched a cycle ahead, so that the
  // commit does not wait for the match stage's 48 comparators. A tested entry was not allocated at the
  // last edge, so its open flag is taken without that allocation.
  assign line_full = &store_mask_read_data;
  assign read_hit = request_valid && |(read_onehot & entry_open_held) && (request_line_addr == read_line_addr);
  assign read_test_ready = |(read_onehot & test_ready);
  assign read_allowed = |(read_onehot & commit_allowed);
  assign store_commit_valid = read_valid && line_full && read_allowed && !read_hit;

  // Hold a full line whose fallback has not left yet
  // Its line write must follow the ReadUnique, so it commits later from the entry's state.
  assign full_held_valid = read_valid && line_full && read_test_ready && !read_allowed && !read_hit;
  assign full_held_entry = read_entry;

  // Pick a line ready from the entry state two cycles ahead
  // The pick is registered, then its line address is fetched. Lines in either stage are left out of the
  // next pick, so that a line held back by a hit does not block the others.
  assign pick_pool = commit_ready & ~(pick_early_valid ? pick_early_onehot : '0) & ~(pick_valid ? pick_onehot : '0);

  always_comb begin
    pick_next = '0;
    pick_next_entry = 6'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (pick_pool[e]) begin
        pick_next = '0;
        pick_next[e] = 1'b1;
        pick_next_entry = 6'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_early_valid <= 1'b0;
      pick_early_entry <= 6'd0;
      pick_early_onehot <= '0;
      pick_valid <= 1'b0;
      pick_entry <= 6'd0;
      pick_onehot <= '0;
      pick_line_addr <= 40'd0;
      pick_tested <= 1'b0;
    end else begin
      pick_early_valid <= |pick_pool;
      pick_early_entry <= pick_next_entry;
      pick_early_onehot <= pick_next;
      pick_valid <= pick_early_valid;
      pick_entry <= pick_early_entry;
      pick_onehot <= pick_early_onehot;
      pick_line_addr <= line_addr_table[pick_early_entry];
      pick_tested <= beat_valid && (beat_entry == pick_early_entry);
    end
  end

  // Commit the picked line when no store-completed line takes the read
  // A beat of the picked entry written at the last edge no longer counts as pending, but its full-line test
  // has not decided yet. The commit is held for that test, which commits a line full by its stores, and a
  // line still partial is picked again.
  assign pick_hit = request_valid && |(pick_onehot & entry_open_held) && (request_line_addr == pick_line_addr);
  assign state_commit_valid = pick_valid && !pick_tested && !store_commit_valid && |(pick_onehot & commit_ready)
                              && !pick_hit;

  assign commit_valid = store_commit_valid || state_commit_valid;
  assign commit_entry = store_commit_valid ? read_entry : pick_entry;
  assign commit_full = store_commit_valid || |(pick_onehot & commit_ready_full);
  assign commit_onehot = (store_commit_valid ? read_onehot : '0) | (state_commit_valid ? pick_onehot : '0);

  // Read all eight data banks
  assign bank_read_enable = commit_valid;
  assign bank_read_address = commit_entry;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_entry <= 6'd0;
      out_full <= 1'b0;
      out_line_addr <= 40'd0;
    end else begin
      out_valid <= commit_valid;
      out_entry <= commit_entry;
      out_full <= commit_full;
      out_line_addr <= store_commit_valid ? read_line_addr : pick_line_addr;
    end
  end

  assign write_launch = out_valid;
  assign write_entry = out_entry;

  // Load the line write from the bank outputs
  // The port registers drive their pins alone, and the counters take flops of their own.
  clock_gate write_gate (
    .clock(clk),
    .enable(out_valid || core_reset),
    .test_enable(scan_enable),
    .gated_clock(wr_clock)
  );

  always_ff @(posedge wr_clock) begin
    if (core_reset) begin
      wr_data <= 512'd0;
      wr_line_addr <= 40'd0;
      st_resp_line_addr <= 40'd0;
    end else begin
      wr_data <= bank_read_data;
      wr_line_addr <= out_line_addr;
      st_resp_line_addr <= out_line_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wr_valid_q <= 1'b0;
      st_resp_valid_q <= 1'b0;
      event_line_write <= 1'b0;
      wr_full <= 1'b0;
    end else begin
      wr_valid_q <= out_valid;
      st_resp_valid_q <= out_valid;
      event_line_write <= out_valid;
      wr_full <= out_valid && out_full;
    end
  end

  assign event_full_line = wr_full;

  // Gate the valid outputs while the domain is in reset
  // The logic runs on for two edges after the port falls, so these registers may still launch work from
  // before the reset, and after a pulse that ends before A2 they do so after the port has risen.
  assign wr_valid = wr_valid_q && core_reset_sync_n;
  assign st_resp_valid = st_resp_valid_q && core_reset_sync_n;

  // Check that no row is read at the edge it is written
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(store_mask_read_enable && beat_valid && (beat_entry == store_mask_read_address)));
      for (int b = 0; b < 8; b++) begin
        assert (!(bank_read_enable && bank_write_enable[b] && (bank_write_address[b] == bank_read_address)));
      end
    end
  end

endmodule
