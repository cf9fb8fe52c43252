// Stand-in partition with three faulty chains: one too short, one broken and one inverting.
module corr (clk, rst_n, test_mode, scan_en, scan_in, scan_out, smp_valid, smp_channel, smp_i, smp_q,
    rpl_valid, rpl_code, rpl_addr, rpl_data, ctl_run, ctl_busy, ctl_sweeping, ctl_loaded, ctl_rpl_drop,
    res_valid, res_code, res_channel, res_lane, res_i, res_q);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input smp_valid;
  input [1:0] smp_channel;
  input [15:0] smp_i;
  input [15:0] smp_q;
  input rpl_valid;
  input [1:0] rpl_code;
  input [7:0] rpl_addr;
  input [63:0] rpl_data;
  input ctl_run;
  output ctl_busy;
  output ctl_sweeping;
  output [3:0] ctl_loaded;
  output ctl_rpl_drop;
  output res_valid;
  output [1:0] res_code;
  output [1:0] res_channel;
  output [2:0] res_lane;
  output [31:0] res_i;
  output [31:0] res_q;
  wire [6:0] q;
  wire inverted;

  sg13g2_sdfrbpq_1 u_flop0 (.CLK(clk), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_sdfrbpq_1 u_flop1 (.CLK(clk), .D(1'b0), .SCD(q[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 u_flop2 (.CLK(clk), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_sdfrbpq_1 u_flop3 (.CLK(clk), .D(1'b0), .SCD(q[2]), .SCE(scan_en), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_sdfrbpq_1 u_flop4 (.CLK(clk), .D(1'b0), .SCD(q[3]), .SCE(scan_en), .RESET_B(rst_n), .Q(q[4]));
  sg13g2_tielo u_tie (.L_LO(scan_out[1]));
  sg13g2_sdfrbpq_1 u_flop5 (.CLK(clk), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .RESET_B(rst_n), .Q(q[5]));
  sg13g2_inv_1 u_invert (.A(q[5]), .Y(inverted));
  sg13g2_sdfrbpq_1 u_flop6 (.CLK(clk), .D(1'b0), .SCD(inverted), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[2]));
endmodule
