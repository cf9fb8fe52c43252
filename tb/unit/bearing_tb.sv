// verilator lint_off ZERODLY
module bearing_tb;

    localparam int VECTORS_MAX = 256;
    localparam int RESULT_WAIT = 200;
    localparam int PEAK_SPACING = 600;

    `include "unit/bench_clock.svh"

    // DESIGN
    logic        peak_valid = 1'b0;
    logic [1:0]  peak_code = 2'd0;
    logic [2:0]  peak_lane = 3'd0;
    logic [31:0] peak_time = 32'd0;
    logic [19:0] peak_mag = 20'd0;
    logic [63:0] peak_i = 64'd0;
    logic [63:0] peak_q = 64'd0;
    logic        fix_valid;
    logic [1:0]  fix_code;
    logic [2:0]  fix_lane;
    logic [31:0] fix_time;
    logic [19:0] fix_mag;
    logic [15:0] fix_u;
    logic [15:0] fix_v;
    logic        bearing_busy;

    bearing dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .peak_valid   (peak_valid),
        .peak_code    (peak_code),
        .peak_lane    (peak_lane),
        .peak_time    (peak_time),
        .peak_mag     (peak_mag),
        .peak_i       (peak_i),
        .peak_q       (peak_q),
        .fix_valid    (fix_valid),
        .fix_code     (fix_code),
        .fix_lane     (fix_lane),
        .fix_time     (fix_time),
        .fix_mag      (fix_mag),
        .fix_u        (fix_u),
        .fix_v        (fix_v),
        .bearing_busy (bearing_busy)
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
    logic [159:0] vectors [0:VECTORS_MAX-1];
    int vector_count = 0;

    // The unit passes code, lane, time and magnitude through with u and v.
    task automatic check_vector(input int index);
        logic [1:0]  code;
        logic [2:0]  lane;
        logic [31:0] arrival;
        logic [19:0] magnitude;
        int waited;
        code = 2'(index);
        lane = 3'(index * 5);
        arrival = 32'h8000_0000 + 32'(index) * 32'd98_765_431;
        magnitude = 20'(index * 4099);
        peak_valid = 1'b1;
        peak_code = code;
        peak_lane = lane;
        peak_time = arrival;
        peak_mag = magnitude;
        peak_i = vectors[index][159:96];
        peak_q = vectors[index][95:32];
        tick();
        peak_valid = 1'b0;
        waited = 0;
        while (fix_valid !== 1'b1 && waited < RESULT_WAIT) begin
            tick();
            waited++;
        end
        if (fix_valid !== 1'b1) begin
            fail($sformatf("vector %0d: no result within %0d cycles", index, RESULT_WAIT));
            return;
        end
        if ({fix_u, fix_v} !== vectors[index][31:0]) begin
            fail($sformatf("vector %0d: u %0d v %0d, expected u %0d v %0d", index, $signed(fix_u), $signed(fix_v),
                           $signed(vectors[index][31:16]), $signed(vectors[index][15:0])));
        end
        if (fix_code !== code || fix_lane !== lane || fix_time !== arrival || fix_mag !== magnitude) begin
            fail($sformatf("vector %0d: code, lane, time or magnitude changed on the way", index));
        end
        tick();
        if (fix_valid !== 1'b0) begin
            fail($sformatf("vector %0d: fix_valid longer than one cycle", index));
        end
        tick(PEAK_SPACING - waited);
    endtask

    initial begin
        if ($timeunit != -9) begin
            fail("the bench needs a time unit of 1 ns (--timescale 1ns/1ps)");
            finish();
        end
        if (!$value$plusargs("vectors=%d", vector_count)) begin
            vector_count = 64;
        end
        // a missing or short file leaves the fill pattern in the last line
        vectors[vector_count - 1] = '1;
        $readmemh("tests/cases/bearing.hex", vectors, 0, vector_count - 1);
        if (vectors[vector_count - 1] === '1 || $isunknown(vectors[vector_count - 1])) begin
            fail($sformatf("bearing.hex has fewer than %0d lines", vector_count));
            finish();
        end
        tick(4);
        rst_n = 1'b1;
        tick(4);
        for (int index = 0; index < vector_count; index++) begin
            check_vector(index);
        end
        $display("NOTE: %0d vectors", vector_count);
        finish();
    end

    initial begin
        #(real'(VECTORS_MAX + 4) * PEAK_SPACING * period_ns);
        fail("watchdog: run did not finish");
        finish();
    end

    task automatic finish();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $error("bearing_tb: %0d errors", errors);
        end
        $finish;
    endtask

endmodule
