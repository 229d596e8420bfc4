// ----------------------------------------------------------------------
// flat_bad_top.v
// Top of the small flat-check netlist
// ----------------------------------------------------------------------

module rxdl (clk, din, dout);
  input        clk;
  input        din;
  output [3:0] dout;
  wire         root, tap0, tap1, tap2, tap3, tapq, tapt;
  wire         top_n, top_q;
  wire   [3:0] link;

  BUFx4_ASAP7_75t_R    htree_root (.A(clk),  .Y(root));
  BUFx4_ASAP7_75t_R    htree_tap0 (.A(root), .Y(tap0));
  BUFx4_ASAP7_75t_R    htree_tap1 (.A(root), .Y(tap1));
  BUFx4_ASAP7_75t_R    htree_tap2 (.A(root), .Y(tap2));
  BUFx4_ASAP7_75t_R    htree_tap3 (.A(root), .Y(tap3));
  BUFx4_ASAP7_75t_R    htree_tapq (.A(root), .Y(tapq));
  BUFx4_ASAP7_75t_R    htree_tapt (.A(root), .Y(tapt));
  DFFHQNx1_ASAP7_75t_R top_reg    (.CLK(tapt), .D(din), .QN(top_n));
  INVx1_ASAP7_75t_R    top_inv    (.A(top_n), .Y(top_q));

  rxdl_slice u_slice0 (.clk(tap0), .d(top_q), .q(link[0]));
  rxdl_slice u_slice1 (.clk(tap1), .d(top_q), .q(link[1]));
  rxdl_slice u_slice2 (.clk(tap2), .d(top_q), .q(link[2]));
  rxdl_slice u_slice3 (.clk(tap3), .d(top_q), .q(link[3]));
  rxdl_queue u_queue  (.clk(tapq), .d(link), .q(dout));
endmodule
