// A buffer and a flop, the level of the bad hand-off.
module handoff_bad (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buffered;

  sg13g2_buf_1 u_buffer (.A(d), .X(d_buffered));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(d_buffered), .RESET_B(1'b1), .Q(q));
endmodule
