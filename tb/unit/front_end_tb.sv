// verilator lint_off ZERODLY
module front_end_tb;

    localparam int FRAMES_MAX = 1024;
    localparam int FRAME_CYCLES = 1120;
    localparam int WRITE_WINDOW = 400;
    localparam logic [63:0] FILL = 64'h5A5A_A5A5_5A5A_A5A5;

    `include "unit/bench_clock.svh"

    // DESIGN
    logic        frame_valid = 1'b0;
    logic [63:0] frame_data = 64'd0;
    logic [31:0] frame_stamp = 32'd0;
    logic        smp_valid;
    logic [1:0]  smp_channel;
    logic [15:0] smp_i;
    logic [15:0] smp_q;
    logic [31:0] smp_stamp;

    front_end dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .frame_valid (frame_valid),
        .frame_data  (frame_data),
        .frame_stamp (frame_stamp),
        .smp_valid   (smp_valid),
        .smp_channel (smp_channel),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .smp_stamp   (smp_stamp)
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
    logic [63:0]  frames [0:FRAMES_MAX-1];
    logic [127:0] expected [0:FRAMES_MAX/4-1];
    int frame_count = 0;

    // WRITE MONITOR
    // Sample n is written as channels 0 to 3 after frame 4n + 3, stamped
    // with that frame's stamp.
    int writes = 0;
    int last_frame_cycle = 0;
    logic [31:0] last_frame_stamp = 32'd0;

    always @(negedge clk) begin
        if (rst_n === 1'b1 && $isunknown(smp_valid)) begin
            fail("smp_valid unknown");
        end
        if (rst_n === 1'b1 && smp_valid === 1'b1) begin
            int sample;
            int channel;
            logic [31:0] want;
            sample = writes / 4;
            channel = writes % 4;
            want = expected[sample][32 * channel + 31 -: 32];
            if (smp_channel !== 2'(channel)) begin
                fail($sformatf("sample %0d: channel %0d written in place of %0d", sample, smp_channel, channel));
            end
            if ({smp_i, smp_q} !== want) begin
                fail($sformatf("sample %0d channel %0d: got %0d %0d, expected %0d %0d", sample, channel,
                               $signed(smp_i), $signed(smp_q), $signed(want[31:16]), $signed(want[15:0])));
            end
            if (smp_stamp !== last_frame_stamp || (last_frame_cycle % 4) != 3) begin
                fail($sformatf("sample %0d: stamp 0x%08x, frame 4n + 3 had 0x%08x", sample, smp_stamp, last_frame_stamp));
            end
            writes++;
        end
    end

    initial begin
        if ($timeunit != -9) begin
            fail("the bench needs a time unit of 1 ns (--timescale 1ns/1ps)");
            finish();
        end
        if (!$value$plusargs("frames=%d", frame_count)) begin
            frame_count = 128;
        end
        // a missing or short file leaves the fill pattern in its last line
        frames[frame_count - 1] = FILL;
        expected[frame_count / 4 - 1] = {FILL, FILL};
        $readmemh("tests/cases/frontend_adc.hex", frames, 0, frame_count - 1);
        $readmemh("tests/cases/frontend_smp.hex", expected, 0, frame_count / 4 - 1);
        if (frames[frame_count - 1] === FILL || expected[frame_count / 4 - 1] === {FILL, FILL}
            || $isunknown({frames[frame_count - 1], expected[frame_count / 4 - 1]})) begin
            fail("frontend_adc.hex or frontend_smp.hex is short");
            finish();
        end
        tick(4);
        rst_n = 1'b1;
        tick(4);
        for (int frame = 0; frame < frame_count; frame++) begin
            int written;
            written = writes;
            frame_valid = 1'b1;
            frame_data = frames[frame];
            frame_stamp = 32'hFFFF_0000 + 32'(FRAME_CYCLES * frame);
            last_frame_cycle = frame;
            last_frame_stamp = frame_stamp;
            tick();
            frame_valid = 1'b0;
            tick(WRITE_WINDOW);
            if ((frame % 4) == 3 && writes != written + 4) begin
                fail($sformatf("frame %0d: %0d history writes within %0d cycles", frame, writes - written, WRITE_WINDOW));
            end
            if ((frame % 4) != 3 && writes != written) begin
                fail($sformatf("frame %0d: history writes after a frame that ends no sample", frame));
            end
            tick(FRAME_CYCLES - WRITE_WINDOW - 1);
        end
        $display("NOTE: %0d frames, %0d samples", frame_count, writes / 4);
        finish();
    end

    initial begin
        #(real'(FRAMES_MAX + 4) * FRAME_CYCLES * period_ns);
        fail("watchdog: run did not finish");
        finish();
    end

    task automatic finish();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $error("front_end_tb: %0d errors", errors);
        end
        $finish;
    endtask

endmodule
