// Two flops whose clocks differ by a chain of delay cells, so insertion, skew and hold are far off.
module clock_bad (clk, d, q_early, q_late);
  input clk;
  input d;
  output q_early;
  output q_late;
  wire [7:0] late_clk;

  sg13g2_dlygate4sd3_1 u_delay0 (.A(clk), .X(late_clk[0]));
  sg13g2_dlygate4sd3_1 u_delay1 (.A(late_clk[0]), .X(late_clk[1]));
  sg13g2_dlygate4sd3_1 u_delay2 (.A(late_clk[1]), .X(late_clk[2]));
  sg13g2_dlygate4sd3_1 u_delay3 (.A(late_clk[2]), .X(late_clk[3]));
  sg13g2_dlygate4sd3_1 u_delay4 (.A(late_clk[3]), .X(late_clk[4]));
  sg13g2_dlygate4sd3_1 u_delay5 (.A(late_clk[4]), .X(late_clk[5]));
  sg13g2_dlygate4sd3_1 u_delay6 (.A(late_clk[5]), .X(late_clk[6]));
  sg13g2_dlygate4sd3_1 u_delay7 (.A(late_clk[6]), .X(late_clk[7]));
  sg13g2_dfrbpq_1 u_early (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(q_early));
  sg13g2_dfrbpq_1 u_late (.CLK(late_clk[7]), .D(q_early), .RESET_B(1'b1), .Q(q_late));
endmodule
