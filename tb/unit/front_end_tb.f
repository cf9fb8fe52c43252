--timescale 1ns/1ps
rtl/front_end.v
tb/unit/front_end_tb.sv
