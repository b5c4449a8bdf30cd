// Four-state reset bench of the netlist

`timescale 1ns / 1ps

module reset_xprop_tb;

  localparam real CLK_HALF_NS = 0.5555;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int RESET_EDGES = 4;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  wire st_req_ready, st_credit, st_resp_valid, l2_req_valid, snp_resp_valid, wr_valid;
  wire axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0] axi_bresp, axi_rresp;
  wire [511:0] wr_data;

  // Drive both clocks from one process
  // cfg_clk rises with every other clk edge in the same time step, so no edge of one clock is
  // ordered after the other's register updates.
  initial begin
    forever begin
      #(CLK_HALF_NS);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end

  store_mshr dut (
    .clk(clk), .cfg_clk(cfg_clk), .rst_n(rst_n), .cfg_rst_n(cfg_rst_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in('0), .scan_out(),
    .st_req_valid(1'b0), .st_req_ready(st_req_ready), .st_req_line_addr('0), .st_req_pc_hash('0),
    .st_beat_valid(1'b0), .st_beat_half(1'b0), .st_beat_data('0), .st_beat_byte_en('0), .st_credit(st_credit),
    .st_resp_valid(st_resp_valid), .st_resp_line_addr(),
    .l2_req_valid(l2_req_valid), .l2_req_opcode(), .l2_req_line_addr(), .l2_req_txn_id(),
    .snp_valid(1'b0), .snp_line_addr('0), .snp_tag('0), .snp_resp_valid(snp_resp_valid), .snp_resp_tag(),
    .snp_resp_state(),
    .fill_valid(1'b0), .fill_txn_id('0), .fill_dataless(1'b0), .fill_beat(1'b0), .fill_data('0),
    .wr_valid(wr_valid), .wr_line_addr(), .wr_data(wr_data),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr('0), .axi_wvalid(1'b0), .axi_wready(axi_wready),
    .axi_wdata('0), .axi_wstrb('0), .axi_bvalid(axi_bvalid), .axi_bready(1'b0), .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0), .axi_arready(axi_arready), .axi_araddr('0), .axi_rvalid(axi_rvalid), .axi_rready(1'b0),
    .axi_rdata(), .axi_rresp(axi_rresp)
  );

  // Name the control outputs
  localparam int OUTPUTS = 15;
  localparam string NAMES [OUTPUTS] = '{
    "st_req_ready", "st_credit", "st_resp_valid", "l2_req_valid", "snp_resp_valid", "wr_valid",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
    "axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"};
  localparam bit [OUTPUTS-1:0] CONFIGURATION = 15'b111_1111_1100_0000;
  localparam bit [OUTPUTS-1:0] HANDSHAKE = 15'b000_0111_1100_0011;

  wire [OUTPUTS-1:0] outputs = {axi_rresp[1], axi_rresp[0], axi_bresp[1], axi_bresp[0], axi_rvalid, axi_arready,
                                axi_bvalid, axi_wready, axi_awready, wr_valid, snp_resp_valid, l2_req_valid,
                                st_resp_valid, st_credit, st_req_ready};

  // Pad a name for the report
  function automatic string padded(string name);
    string result = name;
    while (result.len() < 15) result = {result, " "};
    return result;
  endfunction

  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int raised [OUTPUTS];

  initial begin
    int failed;
    int cycle;
    int core_edges;
    int cfg_edges;
    bit checked;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
      raised[i] = 0;
    end
    $display("reset xprop: both resets low for %0d clk cycles, then %0d cycles with idle inputs",
             RESET_CYCLES, RUN_CYCLES);

    // Hold both resets
    // Handshake outputs must be low throughout, since reset gates them after their registers.
    for (cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (HANDSHAKE[i] && outputs[i] !== 1'b0) raised[i]++;
      end
    end

    // Release both resets between edges
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_edges = 0;
    cfg_edges = 0;

    // Check every output from its domain's edge after the reset on
    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);
      core_edges++;
      if (cfg_clk) cfg_edges++;
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        checked = CONFIGURATION[i] ? cfg_edges > RESET_EDGES : core_edges > RESET_EDGES;
        if (checked && $isunknown(outputs[i])) begin
          if (unknown[i] == 0) first_unknown[i] = core_edges;
          unknown[i]++;
        end
      end
    end

    // Report each output
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        $display("reset xprop: %s FAIL, unknown in %0d cycles from clk edge %0d after release", padded(NAMES[i]),
                 unknown[i], first_unknown[i]);
        failed++;
      end else if (raised[i] != 0) begin
        $display("reset xprop: %s FAIL, not low in %0d cycles while reset was held", padded(NAMES[i]), raised[i]);
        failed++;
      end else begin
        $display("reset xprop: %s pass, final value %b", padded(NAMES[i]), outputs[i]);
      end
    end
    $display("reset xprop: wr_data holds %0d unknown bits of 512 at the end", $countbits(wr_data, 1'bx, 1'bz));
    if (failed) begin
      $display("XPROP FAIL: %0d of %0d control outputs", failed, OUTPUTS);
      $fatal(1, "reset xprop failed");
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
