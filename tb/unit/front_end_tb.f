--timescale 1ns/1ps
+incdir+tb
rtl/front_end.v
tb/unit/front_end_tb.sv
