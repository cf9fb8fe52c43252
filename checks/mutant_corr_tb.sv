// The correlator beside a mutant of it under random traffic, compared at every output in every cycle.
`timescale 1ns / 1ps

module mutant_corr_tb;

    localparam real CLK_NS = 7.142;
    localparam int  TAPS = 254;
    localparam int  REPORTED_MAX = 10;      // mismatches printed before the run stops

    int cycles = 400000;
    int seed = 1;

    // CLOCK
    logic clk = 1'b0;
    int   cycle = 0;

    always #(CLK_NS / 2.0) clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // INPUTS
    logic        rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic [1:0]  smp_channel = 2'd0;
    logic [15:0] smp_i = 16'd0;
    logic [15:0] smp_q = 16'd0;
    logic        rpl_valid = 1'b0;
    logic [1:0]  rpl_code = 2'd0;
    logic [7:0]  rpl_addr = 8'd0;
    logic [63:0] rpl_data = 64'd0;
    logic        ctl_run = 1'b0;
    logic [2:0]  scan_in = 3'd0;

    // DESIGNS
    wire [2:0]  scan_out_original;
    wire        busy_original;
    wire        sweeping_original;
    wire [3:0]  loaded_original;
    wire        drop_original;
    wire        res_valid_original;
    wire [1:0]  res_code_original;
    wire [1:0]  res_channel_original;
    wire [2:0]  res_lane_original;
    wire [31:0] res_i_original;
    wire [31:0] res_q_original;

    wire [2:0]  scan_out_mutant;
    wire        busy_mutant;
    wire        sweeping_mutant;
    wire [3:0]  loaded_mutant;
    wire        drop_mutant;
    wire        res_valid_mutant;
    wire [1:0]  res_code_mutant;
    wire [1:0]  res_channel_mutant;
    wire [2:0]  res_lane_mutant;
    wire [31:0] res_i_mutant;
    wire [31:0] res_q_mutant;

    corr u_original (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (scan_in),
        .scan_out     (scan_out_original),
        .smp_valid    (smp_valid),
        .smp_channel  (smp_channel),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .rpl_valid    (rpl_valid),
        .rpl_code     (rpl_code),
        .rpl_addr     (rpl_addr),
        .rpl_data     (rpl_data),
        .ctl_run      (ctl_run),
        .ctl_busy     (busy_original),
        .ctl_sweeping (sweeping_original),
        .ctl_loaded   (loaded_original),
        .ctl_rpl_drop (drop_original),
        .res_valid    (res_valid_original),
        .res_code     (res_code_original),
        .res_channel  (res_channel_original),
        .res_lane     (res_lane_original),
        .res_i        (res_i_original),
        .res_q        (res_q_original)
    );

    corr_mutant u_mutant (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (scan_in),
        .scan_out     (scan_out_mutant),
        .smp_valid    (smp_valid),
        .smp_channel  (smp_channel),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .rpl_valid    (rpl_valid),
        .rpl_code     (rpl_code),
        .rpl_addr     (rpl_addr),
        .rpl_data     (rpl_data),
        .ctl_run      (ctl_run),
        .ctl_busy     (busy_mutant),
        .ctl_sweeping (sweeping_mutant),
        .ctl_loaded   (loaded_mutant),
        .ctl_rpl_drop (drop_mutant),
        .res_valid    (res_valid_mutant),
        .res_code     (res_code_mutant),
        .res_channel  (res_channel_mutant),
        .res_lane     (res_lane_mutant),
        .res_i        (res_i_mutant),
        .res_q        (res_q_mutant)
    );

    wire [81:0] ports_original = {scan_out_original, busy_original, sweeping_original, loaded_original,
                                  drop_original, res_valid_original, res_code_original, res_channel_original,
                                  res_lane_original, res_i_original, res_q_original};
    wire [81:0] ports_mutant = {scan_out_mutant, busy_mutant, sweeping_mutant, loaded_mutant,
                                drop_mutant, res_valid_mutant, res_code_mutant, res_channel_mutant,
                                res_lane_mutant, res_i_mutant, res_q_mutant};

    // COMPARISON
    // Outputs are compared in four states just before each rising edge, so an unknown on one side
    // only is a mismatch too.
    int mismatches = 0;

    always @(negedge clk) begin
        if (ports_original !== ports_mutant) begin
            mismatches++;
            if (mismatches <= REPORTED_MAX)
                $display("MISMATCH cycle %0d: original %h, mutant %h", cycle, ports_original, ports_mutant);
        end
    end

    // ACTIVITY
    int sweeps = 0;
    int loaded_sweeps = 0;
    int results = 0;
    int drops = 0;
    int replica_words = 0;
    int sample_writes = 0;
    int swept_writes = 0;
    int resets = 0;
    int enables_differ = 0;                 // cycles in which the mutant's SRAM enables differ
    logic sweeping_last = 1'b0;

    always @(posedge clk) begin
        sweeping_last <= sweeping_original;
        if (sweeping_original && !sweeping_last) begin
            sweeps++;
            if (loaded_original != 4'd0)
                loaded_sweeps++;
        end
        results += res_valid_original;
        drops += drop_original;
        replica_words += rpl_valid;
        sample_writes += smp_valid;
        swept_writes += smp_valid & sweeping_original;
        enables_differ += ({u_original.history_enable, u_original.replica_enable}
                           != {u_mutant.history_enable, u_mutant.replica_enable});
    end

    // STIMULUS
    // Inputs change on the falling edge, resets at any point of a cycle.
    task automatic next_cycle();
        @(negedge clk);
        smp_valid = 1'b0;
        rpl_valid = 1'b0;
        smp_i = 16'($urandom);
        smp_q = 16'($urandom);
        rpl_data = {$urandom, $urandom};
        scan_in = 3'($urandom);
    endtask

    task automatic wait_cycles(int count);
        repeat (count)
            next_cycle();
    endtask

    // Most frames wait for the sweep before to end, as the front end's frame counter makes them.
    task automatic sample_frame();
        if ($urandom_range(9) != 0)
            while (sweeping_original || busy_original)
                next_cycle();
        for (int channel = 0; channel < 4; channel++) begin
            next_cycle();
            smp_valid = 1'b1;
            smp_channel = 2'(channel);
        end
    endtask

    task automatic stray_sample();
        next_cycle();
        smp_valid = 1'b1;
        smp_channel = 2'($urandom);
    endtask

    // A load writes a code's words in order with random gaps. One load in eight is broken by a
    // skipped or repeated word, and most wait for the sweep before to end.
    task automatic replica_load();
        logic [1:0] code = 2'($urandom);
        int broken_at = ($urandom_range(7) == 0) ? $urandom_range(TAPS - 1) : -1;
        if ($urandom_range(4) != 0)
            while (sweeping_original || busy_original)
                next_cycle();
        for (int word = 0; word < TAPS; word++) begin
            if ($urandom_range(3) == 0)
                wait_cycles($urandom_range(1, 3));
            next_cycle();
            rpl_valid = 1'b1;
            rpl_code = code;
            rpl_addr = (word == broken_at) ? 8'(word + $urandom_range(1, 2)) : 8'(word);
        end
    endtask

    task automatic stray_replica();
        next_cycle();
        rpl_valid = 1'b1;
        rpl_code = 2'($urandom);
        rpl_addr = 8'($urandom);
    endtask

    task automatic chip_reset();
        @(posedge clk);
        #($urandom_range(1, 7000) / 1000.0);
        rst_n = 1'b0;
        wait_cycles($urandom_range(1, 20));
        #($urandom_range(1, 3000) / 1000.0);
        rst_n = 1'b1;
        resets++;
    endtask

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        wait_cycles(4);
        rst_n = 1'b1;
        ctl_run = 1'b1;

        while (cycle < cycles) begin
            case ($urandom_range(99))
                0:                chip_reset();
                1, 2, 3:          ctl_run = !ctl_run;
                4, 5, 6, 7, 8:    stray_replica();
                9, 10, 11, 12:    stray_sample();
                default: begin
                    if ($urandom_range(2) == 0)
                        replica_load();
                    else if ($urandom_range(3) == 0)
                        wait_cycles($urandom_range(1, 3000));
                    else
                        sample_frame();
                    ctl_run = ctl_run | ($urandom_range(3) == 0);
                end
            endcase
        end

        $display("FIGURE seed %0d: %0d cycles, %0d sweeps (%0d with a loaded code), %0d results, %0d replica words, %0d drops, %0d sample writes (%0d inside sweeps), %0d resets, SRAM enables differ in %0d cycles, %0d mismatches",
                 seed, cycle, sweeps, loaded_sweeps, results, replica_words, drops, sample_writes, swept_writes,
                 resets, enables_differ, mismatches);

        // A run in which the mutant never acts, or no loaded code is swept, shows nothing.
        if (mismatches != 0)
            $error("the mutant differs from the design at its outputs in %0d cycles", mismatches);
        else if (enables_differ == 0 || loaded_sweeps == 0 || results == 0 || drops == 0 || swept_writes == 0 || resets == 0)
            $error("the run did not change an SRAM enable, sweep a loaded code, drop a replica word, write inside a sweep and reset");
        else
            $display("COMPARE PASS");
        $finish;
    end

endmodule
