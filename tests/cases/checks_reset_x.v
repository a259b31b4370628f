// Netlist with one reset control output and two that stay unknown after reset.
module checks_reset_x (clk, rst_n, link_in_valid, link_out_valid, link_out_head, link_out_alive);
  input clk;
  input rst_n;
  input link_in_valid;
  output link_out_valid;
  output link_out_head;
  output link_out_alive;
  wire valid_d, valid_qn, head_d;

  // Synchronous reset
  AND2x2_ASAP7_75t_R valid_gate (.A(rst_n), .B(link_in_valid), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_d), .QN(valid_qn));
  INVx1_ASAP7_75t_R valid_inv (.A(valid_qn), .Y(link_out_valid));

  // Holds its power-up value, no reset
  INVx1_ASAP7_75t_SL head_inv (.A(link_out_head), .Y(head_d));
  DFFHQNx1_ASAP7_75t_L head_reg (.CLK(clk), .D(head_d), .QN(link_out_head));

  // link_out_alive is left undriven
endmodule
