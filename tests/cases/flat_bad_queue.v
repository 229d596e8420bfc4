// ----------------------------------------------------------------------
// flat_bad_queue.v
// Queue partition of the small flat-check netlist
// ----------------------------------------------------------------------

module rxdl_queue (clk, d, q);
  input        clk;
  input  [3:0] d;
  output [3:0] q;
  wire         clk_leaf;
  wire   [3:0] q_n;

  BUFx4_ASAP7_75t_R    clkbuf_root (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R lane0_reg   (.CLK(clk_leaf), .D(d[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R lane1_reg   (.CLK(clk_leaf), .D(d[1]), .QN(q_n[1]));
  DFFHQNx1_ASAP7_75t_R lane2_reg   (.CLK(clk_leaf), .D(d[2]), .QN(q_n[2]));
  DFFHQNx1_ASAP7_75t_R lane3_reg   (.CLK(clk_leaf), .D(d[3]), .QN(q_n[3]));
  INVx1_ASAP7_75t_R    lane0_inv   (.A(q_n[0]), .Y(q[0]));
  INVx1_ASAP7_75t_R    lane1_inv   (.A(q_n[1]), .Y(q[1]));
  INVx1_ASAP7_75t_R    lane2_inv   (.A(q_n[2]), .Y(q[2]));
  INVx1_ASAP7_75t_R    lane3_inv   (.A(q_n[3]), .Y(q[3]));
endmodule
