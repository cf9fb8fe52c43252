// Static clock select between two clocks.
module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    // select changes only while both clocks are stopped (test mode entry)
    sg13g2_mux2_1 u_cell (
        .A0 (clk0),
        .A1 (clk1),
        .S  (select),
        .X  (clk_out)
    );

endmodule
