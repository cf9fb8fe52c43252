module outline_bad (a, y);
  input a;
  output y;
  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram ();
  sg13g2_buf_1 u_buffer (.A(a), .X(y));
endmodule
