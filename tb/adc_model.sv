// verilator lint_off ZERODLY
module adc_model #(
    parameter int FRAMES_MAX = 16384
) (
    input  logic        clk,
    input  int          cycle,           // bench cycle count, advanced at each clk rise
    input  logic        chip_rst_n,
    input  logic        adc_sclk,
    input  logic        adc_cnv,
    input  logic        adc_cs_n,
    input  logic        adc_rst_n,
    output logic [3:0]  adc_data
);

    // The pad round trip is 42 ns, and the design captures seven clk cycles
    // after the launching adc_sclk rise. The bit is put on the line only from
    // half a cycle before that capture (42 ns at the earliest) to half a cycle
    // after it, with its complement from 2 ns after the launch and again
    // after the window, so a capture in any other cycle reads a wrong bit.
    localparam real ROUND_TRIP_NS = 42.0;
    localparam real HOLD_NS = 2.0;
    localparam real CAPTURE_CYCLES = 7.0;

    real period_ns = 7.142;

    // FRAME SCHEDULE (core cycles from the adc_cnv rise)
    localparam int CNV_HIGH   = 28;
    localparam int CS_FALL    = 280;
    localparam int SCLK_FIRST = 308;
    localparam int SCLK_STEP  = 28;
    localparam int SCLK_HIGH  = 14;
    localparam int CS_RISE    = 756;
    localparam int FRAME      = 1120;
    localparam int BITS       = 16;

    logic [63:0] frames [0:FRAMES_MAX-1];
    int          frame_count = 0;
    int          frame_index = 0;       // conversions since adc_rst_n rose
    int          cnv_cycles [0:FRAMES_MAX-1];
    logic [63:0] frame_held = 64'd0;
    int          errors = 0;

    // LOADING
    // A missing or short file leaves the fill pattern in the last frame.
    localparam logic [63:0] FILL = 64'h5A5A_A5A5_5A5A_A5A5;

    function automatic void load_frames(input string path, input int count);
        for (int index = 0; index < FRAMES_MAX; index++) begin
            frames[index] = FILL;
        end
        if (count > FRAMES_MAX) begin
            $display("ERROR: adc: %0d frames in %s, room for %0d", count, path, FRAMES_MAX);
            errors++;
            count = FRAMES_MAX;
        end
        if (count > 0) begin
            $readmemh(path, frames, 0, count - 1);
            if (frames[count - 1] === FILL || $isunknown(frames[count - 1])) begin
                $display("ERROR: adc: %s has fewer than %0d frames", path, count);
                errors++;
            end
        end
        frame_count = count;
    endfunction

    function automatic void clear_frames();
        frame_count = 0;
    endfunction

    // Cycle of the adc_cnv rise of frame m since the last adc_rst_n rise, or -1
    function automatic int cnv_cycle(input int frame);
        if (frame < 0 || frame >= frame_index || frame >= FRAMES_MAX) begin
            return -1;
        end
        return cnv_cycles[frame];
    endfunction

    // SERIAL DATA
    int launches = 0;

    initial begin
        adc_data = 4'd0;
    end

    always @(negedge adc_cs_n) begin
        launches = 0;
    end

    always @(posedge adc_cs_n) begin
        #(HOLD_NS);
        adc_data = 4'd0;
    end

    always @(posedge adc_sclk) begin
        logic [3:0] value;
        if (adc_cs_n === 1'b0 && adc_rst_n === 1'b1 && launches < BITS) begin
            for (int channel = 0; channel < 4; channel++) begin
                value[channel] = frame_held[16 * channel + 15 - launches];
            end
            launches = launches + 1;
            fork
                drive_bit(value);
            join_none
        end
    end

    task automatic drive_bit(input logic [3:0] value);
        real opens_ns;
        real closes_ns;
        opens_ns = (CAPTURE_CYCLES - 0.5) * period_ns;
        if (opens_ns < ROUND_TRIP_NS) begin
            opens_ns = ROUND_TRIP_NS;
        end
        closes_ns = (CAPTURE_CYCLES + 0.5) * period_ns;
        #(HOLD_NS);
        adc_data = ~value;
        #(opens_ns - HOLD_NS);
        adc_data = value;
        #(closes_ns - opens_ns);
        adc_data = ~value;
    endtask

    // SCHEDULE CHECK
    // Pins are sampled between clock edges, so a change seen here was made by
    // the clk rise of this cycle.
    logic previous_cnv = 1'b0;
    logic previous_cs_n = 1'b1;
    logic previous_sclk = 1'b0;
    logic previous_rst_n = 1'b0;
    logic in_frame = 1'b0;
    logic first_pending = 1'b0;
    int   frame_start = 0;
    int   reset_rise = 0;
    int   sclk_rises = 0;
    logic previous_chip_rst_n = 1'b0;
    int   chip_release = -1;

    task automatic schedule_error(input string what, input int got, input int expected);
        $display("ERROR: adc: %s at frame cycle %0d, expected %0d (cycle %0d)", what, got, expected, cycle);
        errors++;
    endtask

    always @(negedge clk) begin
        int offset;
        offset = cycle - frame_start;

        // adc_rst_n is held for 28 cycles after the reset is seen at the second edge
        if (chip_rst_n === 1'b1 && previous_chip_rst_n !== 1'b1) begin
            chip_release = cycle + 1;
        end
        if (chip_rst_n === 1'b1 && adc_rst_n === 1'b1 && previous_rst_n !== 1'b1 && chip_release >= 0) begin
            if (cycle - chip_release < 28 || cycle - chip_release > 30) begin
                $display("ERROR: adc: adc_rst_n rose %0d cycles after the chip reset, expected 28 to 30",
                         cycle - chip_release);
                errors++;
            end
            chip_release = -1;
        end
        previous_chip_rst_n = chip_rst_n;

        if (chip_rst_n !== 1'b1 || adc_rst_n !== 1'b1) begin
            if (previous_rst_n === 1'b1) begin
                frame_index = 0;
            end
            in_frame = 1'b0;
            first_pending = 1'b0;
        end else begin
            if (previous_rst_n !== 1'b1) begin
                reset_rise = cycle;
                first_pending = 1'b1;
                frame_index = 0;
            end

            if (adc_cnv === 1'b1 && previous_cnv !== 1'b1) begin
                if (first_pending && cycle - reset_rise != FRAME) begin
                    schedule_error("first adc_cnv after adc_rst_n", cycle - reset_rise, FRAME);
                end
                if (in_frame && offset != FRAME) begin
                    schedule_error("adc_cnv rise", offset, FRAME);
                end
                if (adc_cs_n !== 1'b1) begin
                    schedule_error("adc_cnv rise with adc_cs_n low", 0, 0);
                end
                first_pending = 1'b0;
                in_frame = 1'b1;
                frame_start = cycle;
                offset = 0;
                sclk_rises = 0;
                frame_held = (frame_index < frame_count) ? frames[frame_index] : 64'd0;
                if (frame_index < FRAMES_MAX) begin
                    cnv_cycles[frame_index] = cycle;
                end
                frame_index++;
            end else if (in_frame && offset > FRAME) begin
                schedule_error("missing adc_cnv rise", offset, FRAME);
                in_frame = 1'b0;
            end

            if (adc_cnv !== 1'b1 && previous_cnv === 1'b1 && in_frame && offset != CNV_HIGH) begin
                schedule_error("adc_cnv fall", offset, CNV_HIGH);
            end

            if (adc_cs_n === 1'b0 && previous_cs_n !== 1'b0) begin
                if (!in_frame || offset != CS_FALL) begin
                    schedule_error("adc_cs_n fall", offset, CS_FALL);
                end
            end

            if (adc_cs_n !== 1'b0 && previous_cs_n === 1'b0) begin
                if (!in_frame || offset != CS_RISE || sclk_rises != BITS) begin
                    schedule_error("adc_cs_n rise", offset, CS_RISE);
                end
            end

            if (adc_sclk === 1'b1 && previous_sclk !== 1'b1) begin
                if (!in_frame || adc_cs_n !== 1'b0 || offset != SCLK_FIRST + SCLK_STEP * sclk_rises) begin
                    schedule_error("adc_sclk rise", offset, SCLK_FIRST + SCLK_STEP * sclk_rises);
                end
                sclk_rises++;
            end

            if (adc_sclk !== 1'b1 && previous_sclk === 1'b1) begin
                if (!in_frame || offset != SCLK_FIRST + SCLK_STEP * (sclk_rises - 1) + SCLK_HIGH) begin
                    schedule_error("adc_sclk fall", offset, SCLK_FIRST + SCLK_STEP * (sclk_rises - 1) + SCLK_HIGH);
                end
            end
        end

        previous_cnv = adc_cnv;
        previous_cs_n = adc_cs_n;
        previous_sclk = adc_sclk;
        previous_rst_n = (chip_rst_n === 1'b1) ? adc_rst_n : 1'b0;
    end

endmodule
