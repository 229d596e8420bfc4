// ----------------------------------------------------------------------
// flat_bad_slice.v
// Link slice of the small flat-check netlist
// ----------------------------------------------------------------------

module rxdl_slice (clk, d, q);
  input  clk;
  input  d;
  output q;
  wire   clk_leaf;
  wire   q_n;

  BUFx4_ASAP7_75t_R   clkbuf_root (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R data_reg   (.CLK(clk_leaf), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R    data_inv   (.A(q_n), .Y(q));
endmodule
