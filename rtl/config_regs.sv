// Configuration registers

module config_regs (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_reset_sync_n,
  input  logic        core_in_reset,

  // Only the low byte holds register bits, and accesses are whole words.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        predict_enable,
  output logic        train_enable,
  output logic [2:0]  threshold,
  output logic [5:0]  evict_age,
  output logic [5:0]  evict_reserve,
  output logic        counter_clear,
  output logic [3:0]  counter_select,
  input  logic [31:0] counter_value,
  input  logic [7:0]  entries
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_THRESHOLD = 10'h002;
  localparam logic [9:0] WORD_EVICT_AGE = 10'h003;
  localparam logic [9:0] WORD_EVICT_RESERVE = 10'h004;
  localparam logic [9:0] WORD_COUNTER_CLEAR = 10'h005;
  localparam logic [9:0] WORD_COUNTER_FIRST = 10'h040;
  localparam logic [9:0] WORD_COUNTER_LAST = 10'h048;

  logic        port_open;
  logic        write_address_ready;
  logic        write_data_ready;
  logic        write_response_valid;
  logic [1:0]  write_response;
  logic [9:0]  write_word;
  logic        write_held;
  logic        write_due;
  logic        write_apply;
  logic [5:0]  write_value;
  logic        read_address_ready;
  logic        read_fetch;
  logic        read_response_valid;
  logic [1:0]  read_response;
  logic [31:0] read_data;
  logic [9:0]  read_word;
  logic        address_fire;
  logic        data_fire;
  logic        response_fire;
  logic        read_fire;
  logic        read_data_fire;
  logic        read_counter_request;
  logic        write_writable;
  logic        write_byte_zero;
  logic        read_is_counter;
  logic        read_mapped;
  logic [31:0] read_value;

  // Gate the handshake outputs while the domain is in reset
  // The synchronized output falls with the reset port, and the logic reset covers the two edges after its
  // release, so no transfer completes while these registers are still being reset.
  assign port_open = cfg_reset_sync_n && !cfg_reset;
  assign axi_awready = write_address_ready && port_open;
  assign axi_wready = write_data_ready && port_open;
  assign axi_bvalid = write_response_valid && port_open;
  assign axi_arready = read_address_ready && port_open;
  assign axi_rvalid = read_response_valid && port_open;
  assign axi_bresp = write_response;
  assign axi_rresp = read_response;
  assign axi_rdata = read_data;

  // Take transfers from the ready and valid registers, not from the gated pins
  // The gate follows the reset port asynchronously, so using it here would let the port reach these
  // registers' data between clock edges. The neighbours send nothing once their reset is asserted.
  assign address_fire = axi_awvalid && write_address_ready;
  assign data_fire = axi_wvalid && write_data_ready;
  assign response_fire = write_response_valid && axi_bready;
  assign read_fire = axi_arvalid && read_address_ready;
  assign read_data_fire = read_response_valid && axi_rready;

  // Take the write address, then its data, then answer
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      write_address_ready <= 1'b1;
      write_data_ready <= 1'b0;
      write_response_valid <= 1'b0;
      write_response <= RESP_OKAY;
      write_word <= 10'd0;
    end else begin
      if (address_fire) begin
        write_address_ready <= 1'b0;
        write_data_ready <= 1'b1;
        write_word <= axi_awaddr[11:2];
      end
      if (data_fire) begin
        write_data_ready <= 1'b0;
        write_response <= write_writable ? RESP_OKAY : RESP_SLVERR;
      end
      if (write_due) begin
        write_response_valid <= 1'b1;
      end
      if (response_fire) begin
        write_response_valid <= 1'b0;
        write_address_ready <= 1'b1;
      end
    end
  end

  // Decode the write address
  assign write_writable = write_word inside {WORD_CTRL, WORD_THRESHOLD, WORD_EVICT_AGE, WORD_EVICT_RESERVE, WORD_COUNTER_CLEAR};

  // Hold the write data for two edges before it takes effect
  // Data taken at one of the two edges after a cfg_rst_n assertion, which the gated pin refused, is then
  // dropped by the logic reset before any register that the core domain reads can change.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      write_held <= 1'b0;
      write_due <= 1'b0;
      write_apply <= 1'b0;
      write_value <= 6'd0;
    end else begin
      write_held <= data_fire;
      write_due <= write_held;
      if (data_fire) begin
        write_apply <= write_writable && axi_wstrb[0];
        write_value <= axi_wdata[5:0];
      end
    end
  end

  assign write_byte_zero = write_due && write_apply;

  // Update the configuration registers
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      predict_enable <= 1'b1;
      train_enable <= 1'b1;
      threshold <= 3'd2;
      evict_age <= 6'd8;
      evict_reserve <= 6'd4;
      counter_clear <= 1'b0;
    end else begin
      if (write_byte_zero && write_word == WORD_CTRL) begin
        predict_enable <= write_value[0];
        train_enable <= write_value[1];
      end
      if (write_byte_zero && write_word == WORD_THRESHOLD) begin
        threshold <= write_value[2:0];
      end
      if (write_byte_zero && write_word == WORD_EVICT_AGE) begin
        evict_age <= write_value;
      end
      if (write_byte_zero && write_word == WORD_EVICT_RESERVE) begin
        evict_reserve <= write_value;
      end
      counter_clear <= write_byte_zero && write_word == WORD_COUNTER_CLEAR && write_value[0];
    end
  end

  // Hold counter reads off while the core domain is in reset
  // The read address is seen one edge before it is taken, so arready is a register. A core reset that
  // starts between the two edges lets the read through, and it returns the cleared counter.
  assign read_counter_request = axi_araddr[11:2] >= WORD_COUNTER_FIRST && axi_araddr[11:2] <= WORD_COUNTER_LAST;

  // Take one read at a time
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      read_address_ready <= 1'b0;
      read_fetch <= 1'b0;
      read_response_valid <= 1'b0;
      read_word <= 10'd0;
      counter_select <= 4'd0;
    end else begin
      read_address_ready <= axi_arvalid && !read_fire && !read_fetch && !read_response_valid && !(read_counter_request && core_in_reset);
      read_fetch <= read_fire;
      if (read_fire) begin
        read_word <= axi_araddr[11:2];
      end
      if (read_fire && read_counter_request) begin
        counter_select <= axi_araddr[5:2];
      end
      if (read_fetch) begin
        read_response_valid <= 1'b1;
      end
      if (read_data_fire) begin
        read_response_valid <= 1'b0;
      end
    end
  end

  // Select the read value
  assign read_is_counter = read_word >= WORD_COUNTER_FIRST && read_word <= WORD_COUNTER_LAST;

  // A counter read accepted at edge A1 of a core reset gets the counter value sampled at A2, before the
  // counters clear. The logic reset has risen by the edge that registers that value, so a counter reads as
  // zero while the reset is high.
  always_comb begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    case (read_word)
      WORD_ID: read_value = {24'h534d00, entries};
      WORD_CTRL: read_value = {30'd0, train_enable, predict_enable};
      WORD_THRESHOLD: read_value = {29'd0, threshold};
      WORD_EVICT_AGE: read_value = {26'd0, evict_age};
      WORD_EVICT_RESERVE: read_value = {26'd0, evict_reserve};
      WORD_COUNTER_CLEAR: read_value = 32'd0;
      default: begin
        read_mapped = read_is_counter;
        read_value = (read_is_counter && !core_in_reset) ? counter_value : 32'd0;
      end
    endcase
  end

  // Register the read response
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      read_response <= RESP_OKAY;
      read_data <= 32'd0;
    end else if (read_fetch) begin
      read_response <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      read_data <= read_value;
    end
  end

endmodule
