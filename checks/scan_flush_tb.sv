// Scan shift through every chain of the routed netlist: flush, length and pattern checks.
`timescale 1ns / 1ps

module scan_flush_tb;

    localparam real SHIFT_NS = 40.0;        // 25 MHz shift clock
    localparam int  CHAINS = 3;

    // CLOCK
    logic clk = 1'b0;

    always #(SHIFT_NS / 2.0) clk = ~clk;

    // PINS
    logic              rst_n = 1'b1;
    logic              test_mode = 1'b1;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_PARTITION
    // The partition alone, with every functional input held low.
    corr dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .smp_valid   (1'b0),
        .smp_channel (2'd0),
        .smp_i       (16'd0),
        .smp_q       (16'd0),
        .rpl_valid   (1'b0),
        .rpl_code    (2'd0),
        .rpl_addr    (8'd0),
        .rpl_data    (64'd0),
        .ctl_run     (1'b0),
        .ctl_busy    (),
        .ctl_sweeping(),
        .ctl_loaded  (),
        .ctl_rpl_drop(),
        .res_valid   (),
        .res_code    (),
        .res_channel (),
        .res_lane    (),
        .res_i       (),
        .res_q       ()
    );
`else
    // In test mode the receive clock is replaced by clk, so rx_clk only stays quiet.
    gayal dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rx_clk    (1'b0),
        .rx_valid  (1'b0),
        .rx_data   (8'd0),
        .tx_clk    (),
        .tx_valid  (),
        .tx_data   (),
        .adc_sclk  (),
        .adc_cnv   (),
        .adc_cs_n  (),
        .adc_rst_n (),
        .adc_data  (4'd0),
        .pps       (1'b0),
        .irq       (),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // SETTINGS
    int scan_flops = 0;     // flops that the chains must hold together
    int limit = 0;          // longest chain that is looked for
    real balance = 0.10;

    // SHIFT
    // scan_in changes on the falling edge, and scan_out is read there too, after the last rise.
    task automatic shift(input logic [CHAINS-1:0] value);
        @(negedge clk);
        scan_in = value;
    endtask

    int lengths [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];
    logic [3:0] pattern = 4'b0011;

    initial begin
        int failures;
        int total;
        int longest;
        int shortest;
        int cycle;
        logic [CHAINS-1:0] found;
        logic [CHAINS-1:0] history [];

        if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
            $display("FAIL scan flush: no +scan_flops given");
            $fatal(1, "missing +scan_flops");
        end
        void'($value$plusargs("balance=%f", balance));
        limit = scan_flops + 16;
        failures = 0;

        // FLUSH ZEROS
        // Every flop starts unknown, and a chain shorter than the limit is then all zeros.
        repeat (limit) shift('0);

        // LENGTH
        // A single one enters every chain at once, and the rises until it leaves give each length.
        for (int chain = 0; chain < CHAINS; chain++) begin
            lengths[chain] = 0;
            unknown[chain] = 0;
            mismatches[chain] = 0;
        end
        found = '0;
        shift('1);
        cycle = 0;
        while (found != '1 && cycle <= limit) begin
            shift('0);
            cycle++;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ($isunknown(scan_out[chain])) begin
                    unknown[chain]++;
                end else if (scan_out[chain] === 1'b1 && !found[chain]) begin
                    found[chain] = 1'b1;
                    lengths[chain] = cycle;
                end
            end
        end

        // PATTERN
        // 0011 repeated goes in, and must come out of each chain after its own length.
        history = new[2 * limit + 1];
        for (cycle = 0; cycle < 2 * limit; cycle++) begin
            history[cycle] = {CHAINS{pattern[cycle % 4]}};
            shift(history[cycle]);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (found[chain] && cycle >= lengths[chain]) begin
                    if ($isunknown(scan_out[chain])) begin
                        unknown[chain]++;
                    end else if (scan_out[chain] !== history[cycle - lengths[chain]][chain]) begin
                        mismatches[chain]++;
                    end
                end
            end
        end

        // VERDICT
        total = 0;
        longest = 0;
        shortest = limit + 1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (found[chain] && unknown[chain] == 0 && mismatches[chain] == 0) begin
                $display("PASS scan chain %0d: %0d flops, flush pattern intact", chain, lengths[chain]);
            end else begin
                $display("FAIL scan chain %0d: %s, %0d unknown and %0d wrong bits out",
                         chain, found[chain] ? $sformatf("%0d flops", lengths[chain]) : "no bit came through",
                         unknown[chain], mismatches[chain]);
                failures++;
            end
            total += lengths[chain];
            longest = (lengths[chain] > longest) ? lengths[chain] : longest;
            shortest = (lengths[chain] < shortest) ? lengths[chain] : shortest;
        end
        if (total == scan_flops && real'(longest) <= (1.0 + balance) * real'(shortest)) begin
            $display("PASS scan lengths: %0d flops in all, longest within %0.0f%% of the shortest",
                     total, 100.0 * balance);
        end else begin
            $display("FAIL scan lengths: %0d of %0d flops in the chains, longest %0d, shortest %0d",
                     total, scan_flops, longest, shortest);
            failures++;
        end
        if (failures != 0) begin
            $display("scan flush: FAIL");
            $fatal(1, "scan flush failed");
        end
        $display("scan flush: PASS");
        $finish;
    end

endmodule
