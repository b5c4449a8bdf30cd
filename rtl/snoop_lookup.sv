// Snoop lookup and response

module snoop_lookup #(
  parameter int ENTRIES = 48
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     core_reset_sync_n,

  // East snoop port
  input  logic                     snp_valid,
  output logic                     snp_ready,
  input  logic [39:0]              snp_line_addr,
  input  logic [7:0]               snp_tag,
  output logic                     snp_resp_valid,
  output logic [7:0]               snp_resp_tag,
  output logic [1:0]               snp_resp_state,

  // Entry state
  input  logic [ENTRIES-1:0][39:0] entry_line_addr,
  input  logic [ENTRIES-1:0]       entry_valid,
  input  logic [ENTRIES-1:0]       entry_committed,
  input  logic [ENTRIES-1:0]       entry_written,
  input  logic [ENTRIES-1:0]       entry_holds_granted,
  input  logic [ENTRIES-1:0]       entry_holds_data,
  input  logic [ENTRIES-1:0]       line_testing,
  input  logic                     store_commit_valid,

  // Decisions
  output logic [ENTRIES-1:0]       snoop_release,
  output logic [ENTRIES-1:0]       snoop_close,
  output logic [ENTRIES-1:0]       snoop_waiting,
  output logic                     release_possible,

  output logic                     event_snoop
);

  localparam logic [1:0] NOT_HELD = 2'd0;
  localparam logic [1:0] RELEASED = 2'd1;
  localparam logic [1:0] WRITTEN = 2'd2;

  logic                     s0_valid;
  logic [39:0]              s0_line_addr;
  logic [7:0]               s0_tag;
  logic                     s1_valid;
  logic [7:0]               s1_tag;
  logic [ENTRIES-1:0]       s1_hit;
  logic [ENTRIES-1:0]       holder;
  logic [ENTRIES-1:0]       release_early;
  logic [ENTRIES-1:0]       wait_early;
  logic [ENTRIES-1:0]       committing;
  logic                     answer_early;
  logic [ENTRIES-1:0]       wait_here;
  logic                     answer_now;
  logic [ENTRIES-1:0][7:0]  waiting_tag;
  logic [ENTRIES-1:0]       answer_ready;
  logic                     written_found;
  logic [ENTRIES-1:0]       written_onehot;
  logic [ENTRIES-1:0]       written_pool;
  logic [7:0]               written_tag;
  logic                     written_answer;
  logic                     written_ready;
  logic [3:0]               written_wait;
  logic                     snoop_stall;
  logic                     snp_resp_valid_q;

  // Gate the ready output while the domain is in reset
  assign snp_ready = !snoop_stall && core_reset_sync_n && !core_reset;

  // Register the snoop port
  // A snoop is taken from the stall flop, not the gated pin, so that the reset port never reaches s0_valid
  // between edges.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      s0_valid <= 1'b0;
      s0_line_addr <= 40'd0;
      s0_tag <= 8'd0;
    end else begin
      s0_valid <= snp_valid && !snoop_stall;
      s0_line_addr <= snp_line_addr;
      s0_tag <= snp_tag;
    end
  end

  assign event_snoop = s0_valid;

  // Compare with every entry
  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
      s1_tag <= 8'd0;
      s1_hit <= '0;
    end else begin
      s1_valid <= s0_valid;
      s1_tag <= s0_tag;
      for (int e = 0; e < ENTRIES; e++) begin
        s1_hit[e] <= s0_valid && entry_valid[e] && (entry_line_addr[e] == s0_line_addr);
      end
    end
  end

  // Decide from the holding entry's state
  // A commit decided in this cycle counts as done, so the snoop waits for that line write. That commit
  // can only be the line tested in this cycle, so the decision is formed first without it and the late
  // commit result then turns a release of the tested line into a wait.
  assign holder = s1_hit & (entry_holds_granted | entry_holds_data);
  assign release_early = holder & entry_holds_granted & ~entry_committed;
  assign wait_early = holder & (entry_committed | entry_holds_data);
  assign committing = store_commit_valid ? line_testing : '0;
  assign snoop_release = release_early & ~committing;
  assign snoop_close = holder & entry_holds_data & ~entry_committed;
  assign wait_here = wait_early | (release_early & committing);
  assign answer_early = s1_valid && !(|wait_early);
  assign release_possible = |release_early;
  assign answer_now = answer_early && !(store_commit_valid && |(release_early & line_testing));

  // Keep a waiting snoop's tag in its entry
  for (genvar e = 0; e < ENTRIES; e++) begin : waiting
    logic answered;

    assign answered = written_answer && written_onehot[e];
    assign answer_ready[e] = snoop_waiting[e] && entry_written[e];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        snoop_waiting[e] <= 1'b0;
        waiting_tag[e] <= 8'd0;
      end else if (wait_here[e]) begin
        snoop_waiting[e] <= 1'b1;
        waiting_tag[e] <= s1_tag;
      end else if (answered) begin
        snoop_waiting[e] <= 1'b0;
      end
    end
  end

  // Answer one written line when no new answer may take the port
  // A snoop that might be answered in this cycle keeps the port, even if the late commit makes it wait.
  // Pick the written line to answer a cycle ahead
  // The entry picked now is left out of the next pick, answered or not, so that the snoop decision stays
  // out of the pick.

  assign written_pool = answer_ready & ~(written_found ? written_onehot : '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      written_onehot <= '0;
      written_found <= 1'b0;
    end else begin
      written_onehot <= written_pool & (~written_pool + 1'b1);
      written_found <= |written_pool;
    end
  end

  always_comb begin
    written_tag = 8'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      written_tag = written_tag | (written_onehot[e] ? waiting_tag[e] : 8'd0);
    end
  end

  assign written_answer = written_found && !answer_early;

  // Stall the snoop port after 16 cycles of waiting written answers
  // New snoops take the response register ahead of written answers, so a snoop in every cycle would hold
  // them back for good. The stall lasts until every ready written answer has left.
  assign written_ready = |answer_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      written_wait <= 4'd0;
      snoop_stall <= 1'b0;
    end else begin
      written_wait <= written_ready ? written_wait + 1'b1 : 4'd0;
      snoop_stall <= written_ready && (snoop_stall || written_wait == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      snp_resp_valid_q <= 1'b0;
      snp_resp_tag <= 8'd0;
      snp_resp_state <= NOT_HELD;
    end else begin
      snp_resp_valid_q <= answer_now || written_answer;
      snp_resp_tag <= answer_now ? s1_tag : written_tag;
      snp_resp_state <= answer_now ? ((|snoop_release) ? RELEASED : NOT_HELD) : WRITTEN;
    end
  end

  // Gate the valid output while the domain is in reset
  assign snp_resp_valid = snp_resp_valid_q && core_reset_sync_n;

  // Check the snoop rules
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert ((holder & (holder - 1'b1)) == '0);
      assert ((wait_here & snoop_waiting) == '0);
      assert (!written_answer || ((written_onehot & answer_ready) != '0));
    end
  end

endmodule
