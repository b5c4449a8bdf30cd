// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;

  // Find the longest chain
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int SEGMENT = longest() + 4;
  localparam int PATTERN_LENGTH = 3 * SEGMENT;

  // Pattern bit shifted in at edge k
  // Alternating bits first, then a single one in zeros, then a single zero in ones, so that a
  // chain of the wrong length or inversion fails at every edge of one of the three segments.
  function automatic bit pattern(int k);
    if (k < SEGMENT) return k[0];
    if (k < 2 * SEGMENT) return k == SEGMENT;
    return k != 2 * SEGMENT;
  endfunction

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int   mismatches [CHAINS];
  int   first_miss [CHAINS];

  always #(PERIOD_NS / 2) clk = ~clk;

  store_mshr dut (
    .clk(clk), .cfg_clk(clk), .rst_n(1'b1), .cfg_rst_n(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .st_req_valid(1'b0), .st_req_ready(), .st_req_line_addr('0), .st_req_pc_hash('0),
    .st_beat_valid(1'b0), .st_beat_half(1'b0), .st_beat_data('0), .st_beat_byte_en('0), .st_credit(),
    .st_resp_valid(), .st_resp_line_addr(),
    .l2_req_valid(), .l2_req_opcode(), .l2_req_line_addr(), .l2_req_txn_id(),
    .snp_valid(1'b0), .snp_line_addr('0), .snp_tag('0), .snp_resp_valid(), .snp_resp_tag(), .snp_resp_state(),
    .fill_valid(1'b0), .fill_txn_id('0), .fill_dataless(1'b0), .fill_beat(1'b0), .fill_data('0),
    .wr_valid(), .wr_line_addr(), .wr_data(),
    .axi_awvalid(1'b0), .axi_awready(), .axi_awaddr('0), .axi_wvalid(1'b0), .axi_wready(), .axi_wdata('0),
    .axi_wstrb('0), .axi_bvalid(), .axi_bready(1'b0), .axi_bresp(), .axi_arvalid(1'b0), .axi_arready(),
    .axi_araddr('0), .axi_rvalid(), .axi_rready(1'b0), .axi_rdata(), .axi_rresp()
  );

  initial begin
    int failed;
    int entered;
    failed = 0;
    $display("scan shift: %0d chains, longest %0d flops, %0d edges at %0.1f ns", CHAINS, longest(),
             PATTERN_LENGTH + longest(), PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end

    // Shift the pattern through every chain
    // Inputs change and outputs are sampled in the low phase; after edge k a chain of length L
    // shows at scan_out the bit that entered at edge k - L + 1, inverted where the chain inverts.
    for (int k = 0; k < PATTERN_LENGTH + longest(); k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        entered = k - LENGTH[chain];
        if (entered >= 0 && entered < PATTERN_LENGTH) begin
          if (scan_out[chain] !== (pattern(entered) ^ INVERTED[chain])) begin
            if (mismatches[chain] == 0) first_miss[chain] = k;
            mismatches[chain]++;
          end
        end
      end
      scan_in <= {CHAINS{pattern(k)}};
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan shift: chain %2d  %4d flops  %s  pass", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "true    ");
      end else begin
        $display("scan shift: chain %2d  %4d flops  %s  FAIL, %0d of %0d bits wrong from edge %0d", chain,
                 LENGTH[chain], INVERTED[chain] ? "inverted" : "true    ", mismatches[chain], PATTERN_LENGTH,
                 first_miss[chain]);
        failed++;
      end
    end
    if (failed) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
