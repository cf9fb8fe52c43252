// Peak detector that narrows correlator results and tracks one peak per code.
module detector #(
    parameter LANES = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        res_valid,
    input  wire [1:0]  res_code,
    input  wire [1:0]  res_channel,
    input  wire [2:0]  res_lane,
    input  wire [31:0] res_i,
    input  wire [31:0] res_q,
    input  wire [3:0]  ctl_loaded,
    input  wire        smp_valid,
    input  wire [1:0]  smp_channel,
    input  wire [31:0] smp_stamp,
    input  wire [79:0] thresh,
    input  wire [7:0]  confirm,
    input  wire [3:0]  shift,
    input  wire [15:0] latency,
    output reg         peak_valid,
    output reg  [1:0]  peak_code,
    output reg  [2:0]  peak_lane,
    output reg  [31:0] peak_time,
    output reg  [19:0] peak_mag,
    output reg  [63:0] peak_i,
    output reg  [63:0] peak_q,
    output wire        detector_busy   // clock enable for the detector
);

    localparam       HOLD_BITS = 32 * LANES;
    localparam [2:0] LANE_LAST = LANES[2:0] - 3'd1;

    // NARROWING
    function [15:0] narrow;
        input [31:0] value;
        input [3:0]  amount;
        reg   [31:0] shifted;
        begin
            shifted = $signed(value) >>> amount;
            if (&shifted[31:15] || ~|shifted[31:15]) begin
                narrow = shifted[15:0];
            end else begin
                narrow = {shifted[31], {15{~shifted[31]}}};
            end
        end
    endfunction

    // x for x >= 0, otherwise |x| - 1
    function [19:0] folded;
        input [15:0] value;
        begin
            folded = {4'd0, value ^ {16{value[15]}}};
        end
    endfunction

    // SAMPLE STAMP
    reg [31:0] sample_stamp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_stamp <= 32'd0;
        end else if (smp_valid && (smp_channel == 2'd3)) begin
            sample_stamp <= smp_stamp;
        end
    end

    // NARROWED RESULTS
    // The correlator registers its results, so they are narrowed as they arrive.
    reg        narrow_valid;
    reg [1:0]  narrow_code;
    reg [1:0]  narrow_channel;
    reg [2:0]  narrow_lane;
    reg [15:0] narrow_i;
    reg [15:0] narrow_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            narrow_valid <= 1'b0;
            narrow_code <= 2'd0;
            narrow_channel <= 2'd0;
            narrow_lane <= 3'd0;
            narrow_i <= 16'd0;
            narrow_q <= 16'd0;
        end else begin
            narrow_valid <= res_valid;
            narrow_code <= res_code;
            narrow_channel <= res_channel;
            narrow_lane <= res_lane;
            narrow_i <= narrow(res_i, shift);
            narrow_q <= narrow(res_q, shift);
        end
    end

    // CHANNEL HOLD
    // Each of channels 0 to 2 shifts its lanes in as they arrive. Channel 3 comes in the
    // same lane order and shifts all three along, so their heads always meet its lane.
    reg [HOLD_BITS-1:0] hold0;
    reg [HOLD_BITS-1:0] hold1;
    reg [HOLD_BITS-1:0] hold2;

    wire [31:0] narrow_value = {narrow_i, narrow_q};
    wire        last_channel = (narrow_channel == 2'd3);
    wire [31:0] head0 = hold0[HOLD_BITS-1 -: 32];
    wire [31:0] head1 = hold1[HOLD_BITS-1 -: 32];
    wire [31:0] head2 = hold2[HOLD_BITS-1 -: 32];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold0 <= {HOLD_BITS{1'b0}};
            hold1 <= {HOLD_BITS{1'b0}};
            hold2 <= {HOLD_BITS{1'b0}};
        end else if (narrow_valid) begin
            if ((narrow_channel == 2'd0) || last_channel) begin
                hold0 <= {hold0[HOLD_BITS-33:0], narrow_value};
            end
            if ((narrow_channel == 2'd1) || last_channel) begin
                hold1 <= {hold1[HOLD_BITS-33:0], narrow_value};
            end
            if ((narrow_channel == 2'd2) || last_channel) begin
                hold2 <= {hold2[HOLD_BITS-33:0], narrow_value};
            end
        end
    end

    // LANE MAGNITUDE
    // Negative parts enter the sum inverted and their missing ones are added as a count, so the
    // whole magnitude is one adder tree.
    wire [7:0] signs = {narrow_i[15], narrow_q[15], head2[31], head2[15], head1[31], head1[15],
                        head0[31], head0[15]};
    reg  [3:0] borrows;
    integer    sign_index;

    always @* begin
        borrows = 4'd0;
        for (sign_index = 0; sign_index < 8; sign_index = sign_index + 1) begin
            borrows = borrows + {3'd0, signs[sign_index]};
        end
    end

    wire [19:0] lane_mag = folded(head0[31:16]) + folded(head0[15:0])
                         + folded(head1[31:16]) + folded(head1[15:0])
                         + folded(head2[31:16]) + folded(head2[15:0])
                         + folded(narrow_i) + folded(narrow_q) + {16'd0, borrows};

    // PEAK TRACKING STATE
    wire [3:0]   armed_all;
    wire [3:0]   active_all;
    wire [3:0]   pending_all;
    wire [3:0]   dirty_all;
    wire [31:0]  quiet_all;
    wire [79:0]  peak_all;
    wire [79:0]  left_all;
    wire [79:0]  right_all;
    wire [11:0]  lane_all;
    wire [127:0] stamp_all;
    wire [255:0] value_i_all;
    wire [255:0] value_q_all;

    // BEST LANE
    reg        update_valid;
    reg [1:0]  update_code;
    reg [19:0] best_mag;
    reg [2:0]  best_lane;
    reg        best_opens;

    // A lane that raises the running maximum and would also open or replace the candidate
    // writes its values straight into the code's candidate registers. The last such lane is
    // the best one whenever the code opens, so no copy of the best lane is kept.
    wire [19:0] scan_limit = active_all[narrow_code] ? peak_all[20 * narrow_code +: 20]
                                                     : thresh[20 * narrow_code +: 20];
    wire        scan_ready = active_all[narrow_code] || armed_all[narrow_code];
    wire        scanning   = narrow_valid && last_channel;
    wire        scan_best  = scanning && ((narrow_lane == 3'd0) || (lane_mag > best_mag));
    wire        scan_opens = scan_ready && (lane_mag > scan_limit);
    wire [63:0] scan_i     = {narrow_i, head2[31:16], head1[31:16], head0[31:16]};
    wire [63:0] scan_q     = {narrow_q, head2[15:0], head1[15:0], head0[15:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_code <= 2'd0;
            best_mag <= 20'd0;
            best_lane <= 3'd0;
            best_opens <= 1'b0;
        end else begin
            update_valid <= scanning && (narrow_lane == LANE_LAST);
            update_code <= narrow_code;
            if (scan_best) begin
                best_mag <= lane_mag;
                best_lane <= narrow_lane;
                best_opens <= scan_opens;
            end
        end
    end

    // PEAK TRACKING
    // The decision is made once for the code being updated, then applied by that code's registers.
    wire [19:0] code_thresh  = thresh[20 * update_code +: 20];
    wire [19:0] code_peak    = peak_all[20 * update_code +: 20];
    wire [7:0]  code_quiet   = quiet_all[8 * update_code +: 8];
    wire        code_active  = active_all[update_code];
    wire        code_armed   = armed_all[update_code];
    wire        code_pending = pending_all[update_code];

    wire       above_thresh = (best_mag > code_thresh);
    wire [8:0] quiet_next   = {1'b0, code_quiet} + 9'd1;
    wire [8:0] quiet_limit  = (confirm == 8'd0) ? 9'd1 : {1'b0, confirm};

    wire quiet     = code_active && !best_opens;
    wire confirmed = quiet && (quiet_next >= quiet_limit);
    wire rearm     = !code_active && !code_armed && !above_thresh;

    genvar code;
    generate
        for (code = 0; code < 4; code = code + 1) begin : g_code
            localparam [1:0] CODE = code;

            reg        armed;
            reg        active;
            reg        pending;   // right neighbour not seen yet
            reg        dirty;     // state differs from the one after reset
            reg [7:0]  quiet_count;
            reg [19:0] prev;
            reg [19:0] peak;
            reg [19:0] left;
            reg [19:0] right;
            reg [2:0]  lane;
            reg [31:0] stamp;
            reg [63:0] value_i;
            reg [63:0] value_q;

            wire here  = update_valid && (update_code == CODE);
            wire write = scan_best && scan_opens && (narrow_code == CODE);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value_i <= 64'd0;
                    value_q <= 64'd0;
                end else if (write) begin
                    value_i <= scan_i;
                    value_q <= scan_q;
                end
            end

            // A code whose loaded bit is clear starts again from its reset state. The held peak
            // values stay, because an interpolation may still be reading them.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    armed <= 1'b1;
                    active <= 1'b0;
                    pending <= 1'b0;
                    dirty <= 1'b0;
                    quiet_count <= 8'd0;
                    prev <= 20'd0;
                    peak <= 20'd0;
                    left <= 20'd0;
                    right <= 20'd0;
                    lane <= 3'd0;
                    stamp <= 32'd0;
                end else if (!ctl_loaded[code]) begin
                    armed <= 1'b1;
                    active <= 1'b0;
                    dirty <= 1'b0;
                    prev <= 20'd0;
                end else if (here) begin
                    dirty <= 1'b1;
                    prev <= best_mag;
                    if (best_opens) begin
                        active <= 1'b1;
                        pending <= 1'b1;
                        quiet_count <= 8'd0;
                        peak <= best_mag;
                        left <= prev;
                        lane <= best_lane;
                        stamp <= sample_stamp;
                    end else if (quiet) begin
                        quiet_count <= quiet_next[7:0];
                        if (pending) begin
                            pending <= 1'b0;
                            right <= best_mag;
                        end
                        if (confirmed) begin
                            active <= 1'b0;
                            armed <= 1'b0;
                        end
                    end else if (rearm) begin
                        armed <= 1'b1;
                    end
                end
            end

            assign armed_all[code] = armed;
            assign active_all[code] = active;
            assign pending_all[code] = pending;
            assign dirty_all[code] = dirty;
            assign quiet_all[8 * code +: 8] = quiet_count;
            assign peak_all[20 * code +: 20] = peak;
            assign left_all[20 * code +: 20] = left;
            assign right_all[20 * code +: 20] = right;
            assign lane_all[3 * code +: 3] = lane;
            assign stamp_all[32 * code +: 32] = stamp;
            assign value_i_all[64 * code +: 64] = value_i;
            assign value_q_all[64 * code +: 64] = value_q;
        end
    endgenerate

    // INTERPOLATION
    // A confirming sample is always the first quiet one or later, so its own magnitude is the
    // right neighbour when none is stored yet.
    wire [19:0] fit_left  = left_all[20 * update_code +: 20];
    wire [19:0] fit_right = code_pending ? best_mag : right_all[20 * update_code +: 20];
    wire        fit_busy;
    wire        fit_done;
    wire [12:0] fit_offset;
    reg  [1:0]  fit_code;

    detector_interp u_interp (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (update_valid && confirmed),
        .left   (fit_left),
        .peak   (code_peak),
        .right  (fit_right),
        .busy   (fit_busy),
        .done   (fit_done),
        .offset (fit_offset)
    );

    // PEAK OUTPUT
    // The confirmed code is disarmed, so its held values stay put until the fit is done. The
    // outputs then hold until the next peak, and the bearing unit reads peak_i and peak_q
    // while it runs.
    wire [31:0] fit_stamp = stamp_all[32 * fit_code +: 32];
    wire [31:0] fit_time  = fit_stamp + {{19{fit_offset[12]}}, fit_offset} - {16'd0, latency};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_code <= 2'd0;
            peak_valid <= 1'b0;
            peak_code <= 2'd0;
            peak_lane <= 3'd0;
            peak_time <= 32'd0;
            peak_mag <= 20'd0;
            peak_i <= 64'd0;
            peak_q <= 64'd0;
        end else begin
            if (update_valid && confirmed) begin
                fit_code <= update_code;
            end
            peak_valid <= fit_done;
            if (fit_done) begin
                peak_code <= fit_code;
                peak_lane <= lane_all[3 * fit_code +: 3];
                peak_time <= fit_time;
                peak_mag <= peak_all[20 * fit_code +: 20];
                peak_i <= value_i_all[64 * fit_code +: 64];
                peak_q <= value_q_all[64 * fit_code +: 64];
            end
        end
    end

    // CLOCK ENABLE
    // Arriving results and samples are included, so the enable can drive a clock gate directly.
    assign detector_busy = res_valid
                        || smp_valid
                        || narrow_valid
                        || update_valid
                        || fit_busy
                        || peak_valid
                        || |(dirty_all & ~ctl_loaded);

endmodule
