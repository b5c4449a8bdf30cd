// L2 request slot

module request_slot #(
  parameter int ENTRIES = 48
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     core_reset_sync_n,

  // Match stage
  input  logic                     match_miss,
  input  logic [5:0]               allocate_entry,
  input  logic [39:0]              request_line_addr,
  input  logic [19:0]              request_pc_hash,

  // Predictor lookup
  output logic                     lookup_valid,
  output logic [19:0]              lookup_pc_hash,
  input  logic                     lookup_make_unique,

  // Fallbacks waiting for the slot
  input  logic [ENTRIES-1:0]       fallback_pending,
  input  logic [ENTRIES-1:0][39:0] entry_line_addr,
  output logic                     fallback_take,
  output logic [5:0]               fallback_entry,
  output logic                     slot_hold,

  // New request launched at the next edge
  output logic                     launch_valid,
  output logic [5:0]               launch_entry,
  output logic                     launch_make_unique,

  // East port
  output logic                     l2_req_valid,
  output logic                     l2_req_opcode,
  output logic [39:0]              l2_req_line_addr,
  output logic [5:0]               l2_req_txn_id,

  output logic                     event_make_unique,
  output logic                     event_read_unique
);

  // A hold makes a free slot five edges later, so holds are spaced by more than that.
  localparam logic [2:0] HOLD_GAP = 3'd6;
  localparam logic [2:0] HOLD_WAIT = 3'd4;
  localparam int TABLE_BITS = 64 * 40;

  logic [5:0]  m2_entry;
  logic [39:0] m2_line_addr;
  logic        m3_valid;
  logic [5:0]  m3_entry;
  logic [39:0] m3_line_addr;
  logic        m4_valid;
  logic [5:0]  m4_entry;
  logic [39:0] m4_line_addr;
  logic        m4_make_unique;
  logic        l2_req_valid_q;
  logic        pick_valid;
  logic [5:0]  pick_entry;
  logic        fallback_picked;
  logic        fallback_ready;
  logic [39:0] fallback_line_addr;
  logic [2:0]  wait_count;
  logic [2:0]  hold_gap;
  logic        hold_request;
  logic [63:0][39:0] line_addr_table;

  // Register the lookup at the end of M1
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
      lookup_pc_hash <= 20'd0;
      m2_entry <= 6'd0;
      m2_line_addr <= 40'd0;
    end else begin
      lookup_valid <= match_miss;
      lookup_pc_hash <= request_pc_hash;
      m2_entry <= allocate_entry;
      m2_line_addr <= request_line_addr;
    end
  end

  // Carry the request while the predictor reads
  always_ff @(posedge clk) begin
    if (core_reset) begin
      m3_valid <= 1'b0;
      m3_entry <= 6'd0;
      m3_line_addr <= 40'd0;
    end else begin
      m3_valid <= lookup_valid;
      m3_entry <= m2_entry;
      m3_line_addr <= m2_line_addr;
    end
  end

  // Choose the opcode in M3
  always_ff @(posedge clk) begin
    if (core_reset) begin
      m4_valid <= 1'b0;
      m4_entry <= 6'd0;
      m4_line_addr <= 40'd0;
      m4_make_unique <= 1'b0;
    end else begin
      m4_valid <= m3_valid;
      m4_entry <= m3_entry;
      m4_line_addr <= m3_line_addr;
      m4_make_unique <= lookup_make_unique;
    end
  end

  // Pick the lowest waiting fallback
  always_comb begin
    pick_valid = 1'b0;
    pick_entry = 6'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (fallback_pending[e]) begin
        pick_valid = 1'b1;
        pick_entry = 6'(e);
      end
    end
  end

  // Pad the line addresses to every entry number, so that no select reads past the last entry
  assign line_addr_table = TABLE_BITS'(entry_line_addr);

  // Stage the fallback and fetch its line address
  assign fallback_take = fallback_ready && !m4_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fallback_picked <= 1'b0;
      fallback_ready <= 1'b0;
      fallback_entry <= 6'd0;
      fallback_line_addr <= 40'd0;
    end else begin
      if (!fallback_picked && !fallback_ready) begin
        fallback_picked <= pick_valid;
        fallback_entry <= pick_entry;
      end else if (fallback_picked) begin
        fallback_picked <= 1'b0;
        fallback_ready <= 1'b1;
        fallback_line_addr <= line_addr_table[fallback_entry];
      end else if (fallback_take) begin
        fallback_ready <= 1'b0;
      end
    end
  end

  // Hold ready low once when a fallback has waited
  assign hold_request = fallback_ready && !fallback_take && (wait_count == HOLD_WAIT) && (hold_gap == 3'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wait_count <= 3'd0;
      hold_gap <= 3'd0;
      slot_hold <= 1'b0;
    end else begin
      if (!fallback_ready || fallback_take) begin
        wait_count <= 3'd0;
      end else if (wait_count != HOLD_WAIT) begin
        wait_count <= wait_count + 3'd1;
      end
      if (hold_request) begin
        hold_gap <= HOLD_GAP;
      end else if (hold_gap != 3'd0) begin
        hold_gap <= hold_gap - 3'd1;
      end
      slot_hold <= hold_request;
    end
  end

  // Launch one request a cycle
  assign launch_valid = m4_valid;
  assign launch_entry = m4_entry;
  assign launch_make_unique = m4_make_unique;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      l2_req_valid_q <= 1'b0;
      l2_req_opcode <= 1'b0;
      l2_req_line_addr <= 40'd0;
      l2_req_txn_id <= 6'd0;
    end else begin
      l2_req_valid_q <= m4_valid || fallback_take;
      l2_req_opcode <= m4_valid && m4_make_unique;
      l2_req_line_addr <= m4_valid ? m4_line_addr : fallback_line_addr;
      l2_req_txn_id <= m4_valid ? m4_entry : fallback_entry;
    end
  end

  // Gate the valid output while the domain is in reset
  assign l2_req_valid = l2_req_valid_q && core_reset_sync_n;

  // Count requests from flops of their own, so the port registers drive their pins alone
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_make_unique <= 1'b0;
      event_read_unique <= 1'b0;
    end else begin
      event_make_unique <= m4_valid && m4_make_unique;
      event_read_unique <= fallback_take || (m4_valid && !m4_make_unique);
    end
  end

endmodule
