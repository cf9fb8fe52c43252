--timescale 1ns/1ps
+incdir+tb
rtl/bearing.v
tb/unit/bearing_tb.sv
