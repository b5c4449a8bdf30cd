// Beat and fill merge into the data and mask banks

module line_merge #(
  parameter int ENTRIES = 48,
  parameter int FILL_SLOTS = 10
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_enable,

  // Store beat paired with its entry
  input  logic                    beat_valid,
  input  logic [5:0]              beat_entry,
  input  logic [ENTRIES-1:0]      beat_onehot,
  input  logic                    beat_half,
  input  logic [255:0]            beat_data,
  input  logic [31:0]             beat_byte_en,
  input  logic [7:0]              beat_banks,
  input  logic [ENTRIES-1:0]      mask_written,
  input  logic                    next_beat_valid,
  input  logic                    next_beat_half,

  // East fill port
  input  logic                    fill_valid,
  input  logic [5:0]              fill_txn_id,
  input  logic                    fill_dataless,
  input  logic                    fill_beat,
  input  logic [255:0]            fill_data,

  // Fill arrivals
  output logic                    grant_valid,
  output logic                    arrival_valid,
  output logic [5:0]              arrival_entry,
  output logic                    arrival_half,

  // Both mask copies
  output logic                    mask_write_enable,
  output logic [5:0]              mask_write_address,
  output logic [63:0]             mask_write_data,
  output logic [63:0]             mask_write_mask,
  output logic                    snoop_mask_read_enable,
  output logic [5:0]              snoop_mask_read_address,
  input  logic [63:0]             snoop_mask_read_data,

  // Data banks
  output logic [7:0]              bank_write_enable,
  output logic [7:0][5:0]         bank_write_address,
  output logic [7:0][63:0]        bank_write_data,
  output logic [7:0][63:0]        bank_write_mask,

  // Fill beat merged or dropped
  output logic                    fill_done_valid,
  output logic [5:0]              fill_done_entry,
  output logic                    fill_done_half,

  // Credit hold
  output logic [3:0]              fill_waiting,
  output logic [3:0]              fill_unread
);

  localparam int SLOT_BITS = $clog2(FILL_SLOTS);
  localparam int SLOT_TABLE = 2 ** SLOT_BITS;

  typedef enum logic [1:0] {
    SLOT_UNREAD  = 2'd0,
    SLOT_READING = 2'd1,
    SLOT_READY   = 2'd2
  } slot_state_t;

  logic                        f0_valid;
  logic [5:0]                  f0_entry;
  logic                        f0_dataless;
  logic                        f0_half;
  logic [255:0]                f0_data;
  logic                        f0_fill;
  logic                        first_beat;
  logic [63:0]                 beat_row_bits;

  logic [FILL_SLOTS-1:0]       slot_valid;
  slot_state_t                 slot_state [FILL_SLOTS];
  logic [FILL_SLOTS-1:0][5:0]  slot_entry;
  logic [FILL_SLOTS-1:0]       slot_half;
  logic [31:0]                 slot_cover [FILL_SLOTS];
  // A slot's covered flag follows its cover by one edge. Covers only grow, so a set flag is never wrong,
  // and a late one costs at most a cycle of waiting for the port. The fill write register drops a fill
  // whose own cover is full, so no bank write goes out with an empty mask.
  logic [FILL_SLOTS-1:0]       slot_covered;
  logic [FILL_SLOTS-1:0][255:0] slot_data;
  logic [FILL_SLOTS-1:0]       slot_beat_match;
  logic [FILL_SLOTS-1:0]       slot_read_candidate;
  logic [FILL_SLOTS-1:0]       slot_action_candidate;
  logic [FILL_SLOTS-1:0]       slot_free;
  logic [FILL_SLOTS-1:0]       slot_clock;

  logic                        read_from_slot;
  logic [SLOT_BITS-1:0]        read_slot;
  logic                        f0_collides;
  logic                        read_from_fill;
  logic                        reading_valid;
  logic [SLOT_BITS-1:0]        reading_slot;
  logic                        read_flag;
  logic [5:0]                  reading_entry;
  logic [31:0]                 read_cover;

  logic                        load_found;
  logic [SLOT_BITS-1:0]        load_slot;
  logic                        action_valid;
  logic [SLOT_BITS-1:0]        action_slot;
  logic [FILL_SLOTS-1:0][31:0] slot_cover_next;
  logic [SLOT_TABLE-1:0][5:0]  slot_entry_table;
  logic [SLOT_TABLE-1:0]       slot_half_table;
  logic [SLOT_TABLE-1:0][31:0] slot_cover_table;
  logic [SLOT_TABLE-1:0][255:0] slot_data_table;
  logic [63:0]                 mask_written_table;
  logic                        write_load;
  logic                        write_clock;
  logic                        write_valid;
  logic [255:0]                write_data;
  logic [31:0]                 write_cover;
  logic [5:0]                  write_entry;
  logic                        write_half;
  logic                        fill_write;
  logic [3:0]                  waiting_count;
  logic [3:0]                  unread_count;

  // Register the fill port
  always_ff @(posedge clk) begin
    if (core_reset) begin
      f0_valid <= 1'b0;
      f0_entry <= 6'd0;
      f0_dataless <= 1'b0;
      f0_half <= 1'b0;
      f0_data <= 256'd0;
    end else begin
      f0_valid <= fill_valid;
      f0_entry <= fill_txn_id;
      f0_dataless <= fill_dataless;
      f0_half <= fill_beat;
      f0_data <= fill_data;
    end
  end

  assign f0_fill = f0_valid && !f0_dataless;
  assign grant_valid = f0_valid && f0_dataless;
  assign arrival_valid = f0_fill;
  assign arrival_entry = f0_entry;
  assign arrival_half = f0_half;

  // Write the beat's bytes into both mask copies
  // The first beat of an entry writes the whole row, so a mask left by the entry's previous line is cleared.
  assign first_beat = !(|(mask_written & beat_onehot));
  assign beat_row_bits = beat_half ? {beat_byte_en, 32'd0} : {32'd0, beat_byte_en};
  assign mask_write_enable = beat_valid;
  assign mask_write_address = beat_entry;
  assign mask_write_data = beat_row_bits;
  assign mask_write_mask = first_beat ? {64{1'b1}} : beat_row_bits;

  // Match waiting fills against the store beat written at the next edge
  for (genvar s = 0; s < FILL_SLOTS; s++) begin : slot_match
    assign slot_beat_match[s] = beat_valid && (beat_entry == slot_entry[s]);
    assign slot_read_candidate[s] = slot_valid[s] && (slot_state[s] == SLOT_UNREAD) && !slot_beat_match[s];
  end

  // Pad the slot fields and the entries' flags to every slot and entry number, so that no select reads
  // past the last one
  assign slot_entry_table = (SLOT_TABLE * 6)'(slot_entry);
  assign slot_half_table = SLOT_TABLE'(slot_half);
  assign slot_cover_table = (SLOT_TABLE * 32)'(slot_cover_next);
  assign slot_data_table = (SLOT_TABLE * 256)'(slot_data);
  assign mask_written_table = 64'(mask_written);

  // Read the snoop-side mask for one fill a cycle
  // A read of the row that a store beat writes at the same edge is held back. Fills already waiting for
  // their read go first.
  always_comb begin
    read_from_slot = 1'b0;
    read_slot = '0;
    for (int s = FILL_SLOTS - 1; s >= 0; s--) begin
      if (slot_read_candidate[s]) begin
        read_from_slot = 1'b1;
        read_slot = SLOT_BITS'(s);
      end
    end
  end

  assign f0_collides = beat_valid && (beat_entry == f0_entry);
  assign read_from_fill = f0_fill && !f0_collides && !read_from_slot;
  assign snoop_mask_read_enable = read_from_slot || read_from_fill;
  assign snoop_mask_read_address = read_from_slot ? slot_entry_table[read_slot] : f0_entry;

  // Track the read in flight
  // An entry whose mask has never been written reads as zero. Its flag cannot change at the read edge,
  // because no beat writes the row at that edge, so the flag is looked up in the cycle after the read.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reading_valid <= 1'b0;
      reading_slot <= '0;
      reading_entry <= 6'd0;
    end else begin
      reading_valid <= snoop_mask_read_enable;
      reading_slot <= read_from_slot ? read_slot : load_slot;
      reading_entry <= snoop_mask_read_address;
    end
  end

  assign read_flag = mask_written_table[reading_entry];

  assign read_cover = read_flag ? (slot_half_table[reading_slot] ? snoop_mask_read_data[63:32] : snoop_mask_read_data[31:0]) : 32'd0;

  // Choose one waiting fill to merge or drop
  // The choice is made a cycle ahead of the write, from the beat in the beat port register, which takes
  // its half's banks in the cycle after next. A fill waits while store beats hold its half's write port.
  // A half covered by stores needs no port and is dropped.
  for (genvar s = 0; s < FILL_SLOTS; s++) begin : slot_action
    logic port_free;

    assign port_free = !(next_beat_valid && (next_beat_half == slot_half[s]));
    assign slot_action_candidate[s] = slot_valid[s] && (slot_state[s] == SLOT_READY) && (slot_covered[s] || port_free);
  end

  always_comb begin
    action_valid = 1'b0;
    action_slot = '0;
    for (int s = FILL_SLOTS - 1; s >= 0; s--) begin
      if (slot_action_candidate[s]) begin
        action_valid = 1'b1;
        action_slot = SLOT_BITS'(s);
      end
    end
  end

  // Move the chosen fill to the fill write register
  // Its cover takes the store beat written at this edge, and no store beat writes its half at the next.
  assign write_load = action_valid || core_reset;

  clock_gate write_gate (
    .clock(clk),
    .enable(write_load),
    .test_enable(scan_enable),
    .gated_clock(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (core_reset) begin
      write_data <= 256'd0;
      write_cover <= 32'd0;
      write_entry <= 6'd0;
      write_half <= 1'b0;
    end else begin
      write_data <= slot_data_table[action_slot];
      write_cover <= slot_cover_table[action_slot];
      write_entry <= slot_entry_table[action_slot];
      write_half <= slot_half_table[action_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= action_valid;
    end
  end

  assign fill_write = write_valid && !(&write_cover);
  assign fill_done_valid = write_valid;
  assign fill_done_entry = write_entry;
  assign fill_done_half = write_half;

  // Place the arriving fill in a free slot
  // A slot that leaves at this edge may take the new fill.
  for (genvar s = 0; s < FILL_SLOTS; s++) begin : slot_free_flag
    assign slot_free[s] = !slot_valid[s] || (action_valid && (action_slot == SLOT_BITS'(s)));
  end

  always_comb begin
    load_found = 1'b0;
    load_slot = '0;
    for (int s = FILL_SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        load_found = 1'b1;
        load_slot = SLOT_BITS'(s);
      end
    end
  end

  // Hold the slots
  for (genvar s = 0; s < FILL_SLOTS; s++) begin : slot
    logic leaves;
    logic loads;
    logic read_returns;
    logic [31:0] beat_cover;
    logic [255:0] data_q;

    assign leaves = action_valid && (action_slot == SLOT_BITS'(s));
    assign loads = f0_fill && (load_slot == SLOT_BITS'(s));
    assign read_returns = reading_valid && (reading_slot == SLOT_BITS'(s));
    assign beat_cover = (slot_beat_match[s] && (beat_half == slot_half[s])) ? beat_byte_en : 32'd0;
    assign slot_cover_next[s] = slot_cover[s] | beat_cover;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_valid[s] <= 1'b0;
        slot_state[s] <= SLOT_UNREAD;
        slot_entry[s] <= 6'd0;
        slot_half[s] <= 1'b0;
        slot_cover[s] <= 32'd0;
        slot_covered[s] <= 1'b0;
      end else if (loads) begin
        slot_valid[s] <= 1'b1;
        slot_state[s] <= read_from_fill ? SLOT_READING : SLOT_UNREAD;
        slot_entry[s] <= f0_entry;
        slot_half[s] <= f0_half;
        slot_cover[s] <= 32'd0;
        slot_covered[s] <= 1'b0;
      end else if (leaves) begin
        slot_valid[s] <= 1'b0;
        slot_state[s] <= SLOT_UNREAD;
      end else if (read_returns) begin
        slot_state[s] <= SLOT_READY;
        slot_cover[s] <= read_cover | beat_cover;
      end else if (read_from_slot && (read_slot == SLOT_BITS'(s))) begin
        slot_state[s] <= SLOT_READING;
      end else if (slot_state[s] == SLOT_READY) begin
        slot_cover[s] <= slot_cover_next[s];
        slot_covered[s] <= &slot_cover[s];
      end
    end

    // Gate the slot's data
    clock_gate data_gate (
      .clock(clk),
      .enable(loads || core_reset),
      .test_enable(scan_enable),
      .gated_clock(slot_clock[s])
    );

    always_ff @(posedge slot_clock[s]) begin
      if (core_reset) begin
        data_q <= 256'd0;
      end else begin
        data_q <= f0_data;
      end
    end

    assign slot_data[s] = data_q;
  end

  // Count the fills that wait for the data banks or for their mask read
  // A fill on its way through the port register, its read and the write register is not counted.
  always_comb begin
    waiting_count = 4'd0;
    for (int s = 0; s < FILL_SLOTS; s++) begin
      waiting_count = waiting_count + 4'(slot_valid[s] && (slot_state[s] != SLOT_READING));
    end
  end

  assign fill_waiting = waiting_count;

  // Count the fills whose mask read was held back
  always_comb begin
    unread_count = 4'd0;
    for (int s = 0; s < FILL_SLOTS; s++) begin
      unread_count = unread_count + 4'(slot_valid[s] && (slot_state[s] == SLOT_UNREAD));
    end
  end

  assign fill_unread = unread_count;

  // Drive the data banks
  // A store beat takes its half's banks. A fill is written only where its half's port is free.
  for (genvar b = 0; b < 8; b++) begin : bank
    localparam int HALF = b / 4;
    localparam int WORD = b % 4;
    logic store_here;
    logic fill_here;
    logic [7:0] fill_bytes;

    assign store_here = beat_banks[b];
    assign fill_here = fill_write && (write_half == 1'(HALF));
    assign fill_bytes = ~write_cover[8*WORD +: 8];
    assign bank_write_enable[b] = store_here || fill_here;
    assign bank_write_address[b] = store_here ? beat_entry : write_entry;
    assign bank_write_data[b] = store_here ? beat_data[64*WORD +: 64] : write_data[64*WORD +: 64];

    for (genvar i = 0; i < 8; i++) begin : byte_mask
      assign bank_write_mask[b][8*i +: 8] = {8{store_here ? beat_byte_en[8*WORD + i] : fill_bytes[i]}};
    end
  end

  // Check the fill path
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(f0_fill && !load_found));
      assert (!(fill_write && beat_valid && (beat_half == write_half)));
      assert (!(snoop_mask_read_enable && mask_write_enable && (snoop_mask_read_address == mask_write_address)));
      assert (beat_banks == (beat_valid ? (beat_half ? 8'hf0 : 8'h0f) : 8'h00));
    end
  end

endmodule
