--timescale 1ns/1ps
rtl/bearing.v
tb/unit/bearing_tb.sv
