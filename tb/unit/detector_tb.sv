// verilator lint_off ZERODLY
module detector_tb;

    localparam int SAMPLES_MAX = 64;
    localparam int RESULTS_MAX = 4096;
    localparam int PEAKS_MAX = 16;
    localparam int SAMPLE_CYCLES = 4480;
    localparam int PASS_CYCLES = 256;
    localparam logic [63:0] FILL = 64'h5A5A_A5A5_5A5A_A5A5;

    `include "unit/bench_clock.svh"

    // DESIGN
    logic        res_valid = 1'b0;
    logic [1:0]  res_code = 2'd0;
    logic [1:0]  res_channel = 2'd0;
    logic [2:0]  res_lane = 3'd0;
    logic [31:0] res_i = 32'd0;
    logic [31:0] res_q = 32'd0;
    logic [3:0]  ctl_loaded = 4'd0;
    logic        smp_valid = 1'b0;
    logic [1:0]  smp_channel = 2'd0;
    logic [31:0] smp_stamp = 32'd0;
    logic [79:0] thresh = {4{20'hFFFFF}};
    logic [7:0]  confirm = 8'd16;
    logic [3:0]  shift = 4'd8;
    logic [15:0] latency = 16'd0;
    logic        peak_valid;
    logic [1:0]  peak_code;
    logic [2:0]  peak_lane;
    logic [31:0] peak_time;
    logic [19:0] peak_mag;
    logic [63:0] peak_i;
    logic [63:0] peak_q;
    logic        detector_busy;

    detector dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .res_valid     (res_valid),
        .res_code      (res_code),
        .res_channel   (res_channel),
        .res_lane      (res_lane),
        .res_i         (res_i),
        .res_q         (res_q),
        .ctl_loaded    (ctl_loaded),
        .smp_valid     (smp_valid),
        .smp_channel   (smp_channel),
        .smp_stamp     (smp_stamp),
        .thresh        (thresh),
        .confirm       (confirm),
        .shift         (shift),
        .latency       (latency),
        .peak_valid    (peak_valid),
        .peak_code     (peak_code),
        .peak_lane     (peak_lane),
        .peak_time     (peak_time),
        .peak_mag      (peak_mag),
        .peak_i        (peak_i),
        .peak_q        (peak_q),
        .detector_busy (detector_busy)
    );

    int errors = 0;

    task automatic fail(input string text);
        $display("ERROR: %s (cycle %0d)", text, cycle);
        errors++;
    endtask

    task automatic tick(input int count = 1);
        repeat (count) @(negedge clk);
    endtask

    // VECTORS
    logic [31:0]  config_words [0:7];
    logic [111:0] samples [0:SAMPLES_MAX-1];
    logic [63:0]  results [0:RESULTS_MAX-1];
    logic [207:0] peaks [0:PEAKS_MAX-1];
    int lanes = 8;
    int sample_count = 0;
    int peak_count = 0;
    int peaks_seen = 0;

    // PEAK MONITOR
    always @(negedge clk) begin
        if (rst_n === 1'b1 && $isunknown(peak_valid)) begin
            fail("peak_valid unknown");
        end
        if (rst_n === 1'b1 && peak_valid === 1'b1) begin
            logic [207:0] got;
            got = {6'd0, peak_code, 5'd0, peak_lane, peak_time, 12'd0, peak_mag, peak_i, peak_q};
            if (peaks_seen >= peak_count) begin
                fail($sformatf("unexpected peak: code %0d lane %0d time 0x%08x magnitude %0d",
                               peak_code, peak_lane, peak_time, peak_mag));
            end else if (got !== peaks[peaks_seen]) begin
                fail($sformatf("peak %0d: got code %0d lane %0d time 0x%08x magnitude %0d i %016x q %016x, expected %052x",
                               peaks_seen, peak_code, peak_lane, peak_time, peak_mag, peak_i, peak_q,
                               peaks[peaks_seen]));
            end else begin
                $display("NOTE: peak %0d matches: code %0d lane %0d time 0x%08x magnitude %0d",
                         peaks_seen, peak_code, peak_lane, peak_time, peak_mag);
            end
            peaks_seen++;
        end
    end

    // Results come as the correlator sends them: one pass of 256 cycles for
    // every code and channel, loaded or not, lanes in consecutive cycles.
    task automatic play(input string prefix);
        logic [3:0] mask;
        int result_index;
        int result_count;
        for (int index = 0; index < 8; index++) begin
            config_words[index] = 32'd0;
        end
        $readmemh({"tests/cases/", prefix, "_cfg.hex"}, config_words, 0, 6);
        lanes = int'(config_words[0]);
        sample_count = int'(config_words[1]);
        peak_count = int'(config_words[2]);
        mask = config_words[3][3:0];
        if (sample_count < 1 || sample_count > SAMPLES_MAX || peak_count > PEAKS_MAX || lanes < 6 || lanes > 8) begin
            fail($sformatf("%s_cfg.hex: %0d samples, %0d peaks, %0d lanes", prefix, sample_count, peak_count, lanes));
            return;
        end
        result_count = sample_count * $countones(mask) * 4 * lanes;
        // a missing or short file leaves the fill pattern in its last line
        samples[sample_count - 1] = '1;
        results[result_count - 1] = FILL;
        $readmemh({"tests/cases/", prefix, "_smp.hex"}, samples, 0, sample_count - 1);
        $readmemh({"tests/cases/", prefix, "_res.hex"}, results, 0, result_count - 1);
        if (samples[sample_count - 1] === '1 || results[result_count - 1] === FILL
            || $isunknown({samples[sample_count - 1], results[result_count - 1]})) begin
            fail($sformatf("%s_smp.hex or %s_res.hex is short", prefix, prefix));
            return;
        end
        if (peak_count > 0) begin
            peaks[peak_count - 1] = '1;
            $readmemh({"tests/cases/", prefix, "_peak.hex"}, peaks, 0, peak_count - 1);
            if (peaks[peak_count - 1] === '1 || $isunknown(peaks[peak_count - 1])) begin
                fail($sformatf("%s_peak.hex is short", prefix));
                return;
            end
        end
        ctl_loaded = mask;
        confirm = config_words[4][7:0];
        shift = config_words[5][3:0];
        latency = config_words[6][15:0];
        peaks_seen = 0;

        result_index = 0;
        for (int sample = 0; sample < sample_count; sample++) begin
            int start;
            start = cycle;
            thresh = samples[sample][79:0];
            for (int channel = 0; channel < 4; channel++) begin
                smp_valid = 1'b1;
                smp_channel = 2'(channel);
                smp_stamp = samples[sample][111:80];
                tick();
            end
            smp_valid = 1'b0;
            for (int code = 0; code < 4; code++) begin
                for (int channel = 0; channel < 4; channel++) begin
                    while (cycle < start + PASS_CYCLES * (4 * code + channel + 1) + 8) begin
                        tick();
                    end
                    if (!mask[code]) begin
                        continue;
                    end
                    for (int lane = 0; lane < lanes; lane++) begin
                        res_valid = 1'b1;
                        res_code = 2'(code);
                        res_channel = 2'(channel);
                        res_lane = 3'(lane);
                        res_i = results[result_index][63:32];
                        res_q = results[result_index][31:0];
                        result_index++;
                        tick();
                    end
                    res_valid = 1'b0;
                end
            end
            while (cycle < start + SAMPLE_CYCLES) begin
                tick();
            end
        end
        tick(2 * SAMPLE_CYCLES);
        if (peaks_seen != peak_count) begin
            fail($sformatf("%0d of %0d peaks came", peaks_seen, peak_count));
        end
    endtask

    string test_name;

    initial begin
        if ($timeunit != -9) begin
            fail("the bench needs a time unit of 1 ns (--timescale 1ns/1ps)");
            finish();
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "det";
        end
        tick(4);
        rst_n = 1'b1;
        tick(4);
        play(test_name);
        finish();
    end

    initial begin
        #(real'(SAMPLES_MAX + 4) * SAMPLE_CYCLES * period_ns);
        fail("watchdog: run did not finish");
        finish();
    end

    task automatic finish();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $error("detector_tb: %0d errors", errors);
        end
        $finish;
    endtask

endmodule
