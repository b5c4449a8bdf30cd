// Revision B1 change on spare cells

module b1_change (
  input  wire       base_rule_n,
  input  wire       write_seen_n,
  input  wire       t1_update,
  input  wire       up_n,
  input  wire       match0,
  input  wire       match1,
  input  wire [2:0] confidence0,
  input  wire       confidence0_n,
  input  wire [2:0] confidence1,
  input  wire       confidence1_n,
  input  wire [2:0] stepped0,
  input  wire [2:0] stepped1,
  input  wire       cfg_reset,
  input  wire       write_ctrl_n,
  input  wire       write_value,
  input  wire       read_word_ctrl,
  input  wire       read_fetch_live,
  input  wire       read_data_old,
  output wire [2:0] stepped0_next,
  output wire [2:0] stepped1_next,
  output wire       base_rule_next,
  output wire       write_seen_next,
  output wire       read_data_next
);

  wire       update_up_n;
  wire       base_down;
  wire       match1_n;
  wire       match1_only;
  wire       select0;
  wire       select0_n;
  wire       select1;
  wire       select1_n;
  wire [2:0] decrement0_n;
  wire [2:0] decrement1_n;
  wire [1:0] stepped0_n;
  wire [1:0] stepped1_n;
  wire       hold0_bit2;
  wire       hold1_bit2;
  wire       write_load;
  wire       base_hold;
  wire       base_mux_n;
  wire       read_ctrl_n;
  wire       read_data_old_n;

  // Select the base rule for a matching down event in T1
  // The layout has match1 in its true polarity only, so a spare inverter makes its complement.
  NAND2x1_ASAP7_75t_R update_up_gate (.A(t1_update), .B(up_n), .Y(update_up_n));
  NOR2x1_ASAP7_75t_R base_down_gate (.A(update_up_n), .B(base_rule_n), .Y(base_down));
  INVx1_ASAP7_75t_R match1_n_gate (.A(match1), .Y(match1_n));
  NOR2x1_ASAP7_75t_R match1_only_gate (.A(match1_n), .B(match0), .Y(match1_only));
  NAND2x1_ASAP7_75t_R select0_n_gate (.A(match0), .B(base_down), .Y(select0_n));
  INVx4_ASAP7_75t_R select0_gate (.A(select0_n), .Y(select0));
  NAND2x1_ASAP7_75t_R select1_n_gate (.A(match1_only), .B(base_down), .Y(select1_n));
  INVx4_ASAP7_75t_R select1_gate (.A(select1_n), .Y(select1));

  // Decrement way 0's confidence, saturating at zero
  // The layout holds no complement of bit 1, so bit 2 is one complex gate on the true bits. This also
  // leaves the channel's last inverters free and takes a gate level off the path.
  OAI21x1_ASAP7_75t_R decrement0_bit0 (.A1(confidence0[1]), .A2(confidence0[2]), .B(confidence0_n), .Y(decrement0_n[0]));
  XOR2x1_ASAP7_75t_R decrement0_bit1 (.A(confidence0[1]), .B(decrement0_n[0]), .Y(decrement0_n[1]));
  OAI21x1_ASAP7_75t_R decrement0_bit2 (.A1(confidence0[0]), .A2(confidence0[1]), .B(confidence0[2]), .Y(decrement0_n[2]));

  // Decrement way 1's confidence
  // The channel has three OAI21 gates, so bit 2 takes an AOI22 here.
  OAI21x1_ASAP7_75t_R decrement1_bit0 (.A1(confidence1[1]), .A2(confidence1[2]), .B(confidence1_n), .Y(decrement1_n[0]));
  XOR2x1_ASAP7_75t_R decrement1_bit1 (.A(confidence1[1]), .B(decrement1_n[0]), .Y(decrement1_n[1]));
  AOI22x1_ASAP7_75t_R decrement1_bit2 (.A1(confidence1[2]), .A2(confidence1[0]), .B1(confidence1[2]), .B2(confidence1[1]), .Y(decrement1_n[2]));

  // Select each row bit in two stages
  // The data input of each register is the latest signal, so it passes a partner gate and the select,
  // both near the register. Each way uses one select of each kind, since a cluster holds one of each.
  INVx1_ASAP7_75t_R stepped0_bit0_n (.A(stepped0[0]), .Y(stepped0_n[0]));
  OAI22x1_ASAP7_75t_R select0_bit0 (.A1(select0_n), .A2(decrement0_n[0]), .B1(select0), .B2(stepped0_n[0]), .Y(stepped0_next[0]));
  INVx1_ASAP7_75t_R stepped0_bit1_n (.A(stepped0[1]), .Y(stepped0_n[1]));
  AOI22x1_ASAP7_75t_R select0_bit1 (.A1(select0), .A2(decrement0_n[1]), .B1(select0_n), .B2(stepped0_n[1]), .Y(stepped0_next[1]));
  NOR2x1_ASAP7_75t_R stepped0_bit2_hold (.A(select0), .B(stepped0[2]), .Y(hold0_bit2));
  AOI21x1_ASAP7_75t_R select0_bit2 (.A1(select0), .A2(decrement0_n[2]), .B(hold0_bit2), .Y(stepped0_next[2]));
  INVx1_ASAP7_75t_R stepped1_bit0_n (.A(stepped1[0]), .Y(stepped1_n[0]));
  OAI22x1_ASAP7_75t_R select1_bit0 (.A1(select1_n), .A2(decrement1_n[0]), .B1(select1), .B2(stepped1_n[0]), .Y(stepped1_next[0]));
  INVx1_ASAP7_75t_R stepped1_bit1_n (.A(stepped1[1]), .Y(stepped1_n[1]));
  AOI22x1_ASAP7_75t_R select1_bit1 (.A1(select1), .A2(decrement1_n[1]), .B1(select1_n), .B2(stepped1_n[1]), .Y(stepped1_next[1]));
  NOR2x1_ASAP7_75t_R stepped1_bit2_hold (.A(select1), .B(stepped1[2]), .Y(hold1_bit2));
  AOI21x1_ASAP7_75t_R select1_bit2 (.A1(select1), .A2(decrement1_n[2]), .B(hold1_bit2), .Y(stepped1_next[2]));

  // Load CTRL.base_rule in the second clk cycle of a CTRL write
  NOR2x1_ASAP7_75t_R write_seen_gate (.A(write_ctrl_n), .B(cfg_reset), .Y(write_seen_next));
  NOR2x1_ASAP7_75t_R write_load_gate (.A(write_ctrl_n), .B(write_seen_n), .Y(write_load));
  NOR2x1_ASAP7_75t_R base_hold_gate (.A(base_rule_n), .B(write_load), .Y(base_hold));
  AOI21x1_ASAP7_75t_R base_mux_gate (.A1(write_value), .A2(write_load), .B(base_hold), .Y(base_mux_n));
  NOR2x1_ASAP7_75t_R base_next_gate (.A(cfg_reset), .B(base_mux_n), .Y(base_rule_next));

  // Return the bit in reads of CTRL
  NAND2x1_ASAP7_75t_R read_ctrl_gate (.A(read_fetch_live), .B(read_word_ctrl), .Y(read_ctrl_n));
  INVx1_ASAP7_75t_R read_data_old_gate (.A(read_data_old), .Y(read_data_old_n));
  OAI21x1_ASAP7_75t_R read_data_gate (.A1(base_rule_n), .A2(read_ctrl_n), .B(read_data_old_n), .Y(read_data_next));

endmodule
