--timescale 1ns/1ps
+incdir+tb
rtl/detector_interp.v
rtl/detector.v
tb/unit/detector_tb.sv
