// Configuration slave unit test

module config_regs_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_reset;
  logic        cfg_reset_sync_n;
  logic        core_in_reset = 1'b0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        predict_enable;
  logic        train_enable;
  logic [2:0]  threshold;
  logic [5:0]  evict_age;
  logic [5:0]  evict_reserve;
  logic        counter_clear;
  logic [3:0]  counter_select;
  logic [31:0] counter_value;
  int          clear_pulses = 0;
  int          errors = 0;

  reset_sync cfg_reset_sync (
    .clock(cfg_clk),
    .reset_in_n(cfg_rst_n),
    .scan_mode(1'b0),
    .reset_sync_n(cfg_reset_sync_n),
    .reset(cfg_reset)
  );

  config_regs dut (
    .cfg_clk(cfg_clk),
    .cfg_reset(cfg_reset),
    .cfg_reset_sync_n(cfg_reset_sync_n),
    .core_in_reset(core_in_reset),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .predict_enable(predict_enable),
    .train_enable(train_enable),
    .threshold(threshold),
    .evict_age(evict_age),
    .evict_reserve(evict_reserve),
    .counter_clear(counter_clear),
    .counter_select(counter_select),
    .counter_value(counter_value),
    .entries(8'd48)
  );

  // Run cfg_clk at half the core clock, rising together
  always #0.5 clk = !clk;

  initial begin
    #0.5;
    forever begin
      cfg_clk = !cfg_clk;
      #1;
    end
  end

  // Model the registered counter mux of the core domain
  always @(posedge clk) begin
    if (core_in_reset) begin
      counter_value <= 32'd0;
    end else begin
      counter_value <= 32'hc000_0000 | (32'(counter_select) * 32'h0101);
    end
  end

  // Count clear pulses in cfg_clk cycles
  always @(posedge cfg_clk) begin
    if (counter_clear) begin
      clear_pulses++;
    end
  end

  task automatic fail(input string text);
    $error("%s", text);
    errors++;
  endtask

  // Write one register: address, then data, then response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] response);
    @(negedge cfg_clk);
    axi_write_now(address, data, strobe, response);
  endtask

  // Start the write at once, between edges
  // Handshakes are judged between edges, where every output is settled.
  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] response);
    int  wait_cycles = 0;
    logic address_taken;
    logic data_taken;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    while ((axi_awvalid || axi_wvalid) && wait_cycles < 20) begin
      address_taken = axi_awvalid && axi_awready;
      data_taken = axi_wvalid && axi_wready;
      @(negedge cfg_clk);
      wait_cycles++;
      if (address_taken) axi_awvalid = 1'b0;
      if (data_taken) axi_wvalid = 1'b0;
    end
    while (!axi_bvalid && wait_cycles < 40) begin
      @(negedge cfg_clk);
      wait_cycles++;
    end
    if (axi_awvalid || axi_wvalid) begin
      fail($sformatf("write 0x%03h: no handshake", address));
    end else if (!axi_bvalid) begin
      fail($sformatf("write 0x%03h: no response", address));
    end else if (axi_bresp !== response) begin
      fail($sformatf("write 0x%03h: response %b, expected %b", address, axi_bresp, response));
    end
    @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (axi_bvalid) fail($sformatf("write 0x%03h: response held after bready", address));
  endtask

  // Read one register and compare
  task automatic axi_read(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response);
    int   wait_cycles = 0;
    logic address_taken;
    @(negedge cfg_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    while (axi_arvalid && wait_cycles < 400) begin
      address_taken = axi_arready;
      @(negedge cfg_clk);
      wait_cycles++;
      if (address_taken) axi_arvalid = 1'b0;
    end
    while (!axi_rvalid && wait_cycles < 420) begin
      @(negedge cfg_clk);
      wait_cycles++;
    end
    if (!axi_rvalid) begin
      fail($sformatf("read 0x%03h: no response", address));
    end else if (axi_rdata !== data || axi_rresp !== response) begin
      fail($sformatf("read 0x%03h: %08h %b, expected %08h %b", address, axi_rdata, axi_rresp, data, response));
    end
    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    if (axi_rvalid) fail($sformatf("read 0x%03h: response held after rready", address));
  endtask

  task automatic expect_outputs(input string label, input logic [17:0] expected);
    if ({predict_enable, train_enable, threshold, evict_age, evict_reserve, counter_clear} !== expected) begin
      fail($sformatf("%s: outputs %b, expected %b", label,
        {predict_enable, train_enable, threshold, evict_age, evict_reserve, counter_clear}, expected));
    end
  endtask

  task automatic expect_ports_closed(input string label);
    if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid) begin
      fail($sformatf("%s: a handshake output is high", label));
    end
  endtask

  // Release the configuration reset and send in the first cycle allowed
  task automatic release_and_access();
    #0.3 cfg_rst_n = 1'b1;
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      @(negedge cfg_clk);
      if (axi_awready || axi_wready || axi_arready) begin
        fail($sformatf("ready before edge %0d", edge_number));
      end
    end
    @(negedge cfg_clk);
    if (!axi_awready) begin
      fail("awready low before edge 5");
    end
    axi_write_now(12'h008, 32'h5, 4'hf, OKAY);
    if (threshold !== 3'd5) begin
      fail("first write after reset lost");
    end
  endtask

  localparam logic [17:0] RESET_OUTPUTS = {1'b1, 1'b1, 3'd2, 6'd8, 6'd4, 1'b0};

  initial begin
    $display("config_regs: reset and release");
    repeat (3) @(posedge cfg_clk);
    expect_ports_closed("in reset");
    release_and_access();

    $display("config_regs: reset values");
    axi_write(12'h008, 32'h2, 4'hf, OKAY);
    expect_outputs("after reset", RESET_OUTPUTS);
    axi_read(12'h000, 32'h534d_0030, OKAY);
    axi_read(12'h004, 32'h3, OKAY);
    axi_read(12'h008, 32'h2, OKAY);
    axi_read(12'h00c, 32'h8, OKAY);
    axi_read(12'h010, 32'h4, OKAY);
    axi_read(12'h014, 32'h0, OKAY);

    $display("config_regs: write and read back");
    axi_write(12'h004, 32'hffff_fffe, 4'hf, OKAY);
    axi_write(12'h008, 32'hffff_fff7, 4'hf, OKAY);
    axi_write(12'h00c, 32'h0000_003f, 4'hf, OKAY);
    axi_write(12'h010, 32'h1234_5621, 4'hf, OKAY);
    expect_outputs("written", {1'b0, 1'b1, 3'd7, 6'd63, 6'd33, 1'b0});
    axi_read(12'h004, 32'h2, OKAY);
    axi_read(12'h008, 32'h7, OKAY);
    axi_read(12'h00c, 32'h3f, OKAY);
    axi_read(12'h010, 32'h21, OKAY);

    $display("config_regs: write strobes");
    axi_write(12'h004, 32'h0000_0001, 4'b1110, OKAY);
    axi_read(12'h004, 32'h2, OKAY);
    axi_write(12'h00c, 32'hffff_ff05, 4'b0001, OKAY);
    axi_read(12'h00c, 32'h5, OKAY);
    axi_write(12'h010, 32'h0000_0000, 4'b0000, OKAY);
    axi_read(12'h010, 32'h21, OKAY);

    $display("config_regs: errors");
    axi_read(12'h018, 32'h0, SLVERR);
    axi_read(12'h0fc, 32'h0, SLVERR);
    axi_read(12'h124, 32'h0, SLVERR);
    axi_read(12'hffc, 32'h0, SLVERR);
    axi_write(12'h018, 32'hffff_ffff, 4'hf, SLVERR);
    axi_write(12'h000, 32'hffff_ffff, 4'hf, SLVERR);
    axi_write(12'h104, 32'hffff_ffff, 4'hf, SLVERR);
    axi_write(12'h800, 32'hffff_ffff, 4'hf, SLVERR);
    axi_read(12'h000, 32'h534d_0030, OKAY);
    expect_outputs("after errors", {1'b0, 1'b1, 3'd7, 6'd5, 6'd33, 1'b0});

    $display("config_regs: counter clear");
    clear_pulses = 0;
    axi_write(12'h014, 32'h0000_0000, 4'hf, OKAY);
    axi_write(12'h014, 32'h0000_0001, 4'b1110, OKAY);
    if (clear_pulses != 0) fail("clear without bit 0 of byte 0");
    axi_write(12'h014, 32'h0000_0001, 4'hf, OKAY);
    repeat (2) @(posedge cfg_clk);
    if (clear_pulses != 1) fail($sformatf("%0d clear pulses, expected 1", clear_pulses));
    axi_read(12'h014, 32'h0, OKAY);

    $display("config_regs: counter reads");
    for (int i = 0; i < 9; i++) begin
      axi_read(12'h100 + 12'(4 * i), 32'hc000_0000 | (32'(i) * 32'h0101), OKAY);
    end

    $display("config_regs: counter read held while the core is in reset");
    @(negedge cfg_clk);
    core_in_reset = 1'b1;
    fork
      axi_read(12'h110, 32'hc000_0404, OKAY);
      begin
        repeat (30) begin
          @(negedge cfg_clk);
          if (axi_arready) fail("arready for a counter while the core is in reset");
        end
        @(negedge cfg_clk);
        core_in_reset = 1'b0;
      end
      begin
        axi_write(12'h00c, 32'h0000_0011, 4'hf, OKAY);
        if (axi_rvalid) fail("held read answered");
      end
    join
    @(negedge cfg_clk);
    core_in_reset = 1'b1;
    axi_read(12'h00c, 32'h11, OKAY);
    core_in_reset = 1'b0;

    $display("config_regs: configuration reset alone with a write response pending");
    @(negedge cfg_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h008;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h3;
    axi_wstrb = 4'hf;
    axi_bready = 1'b0;
    repeat (4) @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!axi_bvalid) fail("write response not pending");
    #0.2 cfg_rst_n = 1'b0;
    #0.01 expect_ports_closed("at the reset port's fall");
    repeat (4) @(posedge cfg_clk);
    #0.1 expect_outputs("configuration reset", RESET_OUTPUTS);
    expect_ports_closed("in reset");
    axi_bready = 1'b0;
    release_and_access();
    axi_read(12'h008, 32'h5, OKAY);
    axi_read(12'h00c, 32'h8, OKAY);

    $display("config_regs: configuration reset alone with a read response pending");
    @(negedge cfg_clk);
    axi_arvalid = 1'b1;
    axi_araddr = 12'h10c;
    axi_rready = 1'b0;
    repeat (6) @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    if (!axi_rvalid) fail("read response not pending");
    #0.7 cfg_rst_n = 1'b0;
    #0.01 expect_ports_closed("at the reset port's fall");
    repeat (5) @(posedge cfg_clk);
    release_and_access();
    axi_read(12'h10c, 32'hc000_0303, OKAY);

    if (errors != 0) begin
      $fatal(1, "config_regs: FAIL, %0d errors", errors);
    end
    $display("config_regs: PASS");
    $finish;
  end

endmodule
