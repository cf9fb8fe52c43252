// Parabolic peak interpolation with a sequential divider, giving the offset in core cycles.
module detector_interp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [19:0] left,
    input  wire [19:0] peak,
    input  wire [19:0] right,
    output wire        busy,
    output reg         done,
    output reg  [12:0] offset      // signed, core cycles
);

    localparam [1:0] STATE_IDLE   = 2'd0;
    localparam [1:0] STATE_PREP   = 2'd1;
    localparam [1:0] STATE_DIVIDE = 2'd2;
    localparam [1:0] STATE_FINISH = 2'd3;

    reg  [1:0]  state;
    reg  [3:0]  count;
    reg  [20:0] remainder;     // L - R until the divide starts
    reg  [21:0] divisor;       // 2 (L - 2P + R) until the divide starts
    reg  [14:0] quotient;
    reg         negative;
    reg         zero;
    reg         clamp;

    // FIT TERMS
    wire [20:0] left_wide  = {1'b0, left};
    wire [20:0] right_wide = {1'b0, right};
    wire [20:0] peak_twice = {peak, 1'b0};
    wire [20:0] curvature  = left_wide + right_wide - peak_twice;

    // MAGNITUDES
    // |num| <= 2^18 and |den| <= 2^20, since L, P and R are at most 2^18.
    wire        numerator_negative   = remainder[20];
    wire        denominator_negative = divisor[21];
    wire [20:0] numerator_abs        = numerator_negative ? 21'd0 - remainder : remainder;
    wire [21:0] denominator_abs      = denominator_negative ? 22'd0 - divisor : divisor;

    // DIVIDE STEP
    // The remainder stays below the divisor, so the sign of the difference is the quotient bit.
    wire [21:0] remainder_twice = {remainder, 1'b0};
    wire [21:0] difference      = remainder_twice - divisor;
    wire        quotient_bit    = !difference[21];

    // OFFSET
    // offset = (d * 4480) >>> 15, and 4480 / 32768 is 35 / 256.
    wire [15:0] magnitude     = clamp ? 16'd16384 : {1'b0, quotient};
    wire [15:0] fraction      = zero ? 16'd0 : (negative ? 16'd0 - magnitude : magnitude);
    wire [20:0] fraction_wide = {{5{fraction[15]}}, fraction};
    wire [20:0] scaled        = (fraction_wide << 5) + (fraction_wide << 1) + fraction_wide;

    assign busy = (state != STATE_IDLE) || done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            count <= 4'd0;
            remainder <= 21'd0;
            divisor <= 22'd0;
            quotient <= 15'd0;
            negative <= 1'b0;
            zero <= 1'b0;
            clamp <= 1'b0;
            done <= 1'b0;
            offset <= 13'd0;
        end else begin
            done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        remainder <= left_wide - right_wide;
                        divisor <= {curvature, 1'b0};
                        state <= STATE_PREP;
                    end
                end
                STATE_PREP: begin
                    remainder <= numerator_abs;
                    divisor <= denominator_abs;
                    quotient <= 15'd0;
                    negative <= numerator_negative ^ denominator_negative;
                    zero <= (divisor == 22'd0);
                    clamp <= ({numerator_abs, 1'b0} >= denominator_abs);
                    count <= 4'd0;
                    state <= STATE_DIVIDE;
                end
                STATE_DIVIDE: begin
                    // A clamped or zero fit ignores the quotient, so the divider runs regardless.
                    remainder <= quotient_bit ? difference[20:0] : remainder_twice[20:0];
                    quotient <= {quotient[13:0], quotient_bit};
                    count <= count + 4'd1;
                    if (count == 4'd14) begin
                        state <= STATE_FINISH;
                    end
                end
                default: begin
                    offset <= scaled[20:8];
                    done <= 1'b1;
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
