--timescale 1ns/1ps
rtl/detector_interp.v
rtl/detector.v
tb/unit/detector_tb.sv
