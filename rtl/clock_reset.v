// Reset synchronizers, soft resets, receive clock select, transmit clock and unit clock gates.
module clock_reset (
    input  wire        clk,
    input  wire        rx_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        link_reset,
    input  wire        dp_reset,
    input  wire        detector_busy,
    input  wire        bearing_busy,
    input  wire        sequencer_busy,
    input  wire        fix_valid,
    input  wire        out_valid,
    output wire        core_rst_n,
    output wire        link_rst_n,
    output wire        dp_rst_n,
    output wire        rx_clock,
    output wire        rx_rst_n,
    output reg         tx_clk,
    output reg         tx_launch,
    output wire        detector_clk,
    output wire        bearing_clk,
    output wire        sequencer_clk
);

    // SOFT RESETS
    // Both pulses come from registers, so the AND gates below switch one input at a time and cannot glitch.
    wire link_rst_n_in = rst_n & ~(link_reset & ~test_mode);
    wire dp_rst_n_in = rst_n & ~(dp_reset & ~test_mode);

    // RESET SYNCHRONIZERS
    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_link_reset (
        .clk       (clk),
        .rst_n_in  (link_rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (link_rst_n)
    );

    reset_sync u_dp_reset (
        .clk       (clk),
        .rst_n_in  (dp_rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (dp_rst_n)
    );

    reset_sync u_rx_reset (
        .clk       (rx_clock),
        .rst_n_in  (link_rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n)
    );

    // RECEIVE CLOCK
    clock_mux u_rx_clock_mux (
        .clk0    (rx_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (rx_clock)
    );

    // TRANSMIT CLOCK
    // tx_launch is high in the core cycle whose closing edge raises tx_clk.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tx_clk <= 1'b0;
            tx_launch <= 1'b1;
        end else begin
            tx_clk <= ~tx_clk;
            tx_launch <= tx_clk;
        end
    end

    // UNIT CLOCK GATES
    // Each unit's busy output already includes the inputs that wake it. The sequencer's busy is
    // a register, so the new peak and a waiting fix open its gate as well. Every gate also stays
    // open while the datapath reset is asserted, so the gated registers see clock edges in reset
    // and leave it in their reset state even when the reset was low from power-up without an
    // edge. That term is registered on the free-running clock, so no reset net drives a gate.
    reg gates_open;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            gates_open <= 1'b1;
        else
            gates_open <= ~dp_rst_n;
    end

    wire detector_enable = detector_busy | gates_open;
    wire bearing_enable = bearing_busy | gates_open;
    wire sequencer_enable = sequencer_busy | fix_valid | out_valid | gates_open;

    clock_gate u_detector_gate (
        .clk         (clk),
        .enable      (detector_enable),
        .test_enable (scan_en),
        .gclk        (detector_clk)
    );

    clock_gate u_bearing_gate (
        .clk         (clk),
        .enable      (bearing_enable),
        .test_enable (scan_en),
        .gclk        (bearing_clk)
    );

    clock_gate u_sequencer_gate (
        .clk         (clk),
        .enable      (sequencer_enable),
        .test_enable (scan_en),
        .gclk        (sequencer_clk)
    );

endmodule
