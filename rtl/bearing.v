// Bearing unit that turns the channel phases at a peak into direction cosines.
module bearing (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        peak_valid,
    input  wire [1:0]  peak_code,
    input  wire [2:0]  peak_lane,
    input  wire [31:0] peak_time,
    input  wire [19:0] peak_mag,
    input  wire [63:0] peak_i,
    input  wire [63:0] peak_q,
    output reg         fix_valid,
    output reg  [1:0]  fix_code,
    output reg  [2:0]  fix_lane,
    output reg  [31:0] fix_time,
    output reg  [19:0] fix_mag,
    output reg  [15:0] fix_u,
    output reg  [15:0] fix_v,
    output wire        bearing_busy   // clock enable for the bearing unit
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_LOAD    = 3'd1;
    localparam [2:0] STATE_ROTATE  = 3'd2;
    localparam [2:0] STATE_DIFFER  = 3'd3;
    localparam [2:0] STATE_COSINES = 3'd4;

    reg [2:0]  state;
    reg [1:0]  channel;
    reg [3:0]  iteration;
    reg [17:0] x;
    reg [17:0] y;
    reg [15:0] z;          // phase, 2^-16 turns
    reg [15:0] phase0;
    reg [15:0] phase1;
    reg [15:0] phase2;

    // ARCTANGENT TABLE
    function [15:0] arctangent;
        input [3:0] index;
        begin
            case (index)
                4'd0:    arctangent = 16'd8192;
                4'd1:    arctangent = 16'd4836;
                4'd2:    arctangent = 16'd2555;
                4'd3:    arctangent = 16'd1297;
                4'd4:    arctangent = 16'd651;
                4'd5:    arctangent = 16'd326;
                4'd6:    arctangent = 16'd163;
                4'd7:    arctangent = 16'd81;
                4'd8:    arctangent = 16'd41;
                4'd9:    arctangent = 16'd20;
                4'd10:   arctangent = 16'd10;
                4'd11:   arctangent = 16'd5;
                4'd12:   arctangent = 16'd3;
                default: arctangent = 16'd1;
            endcase
        end
    endfunction

    // limit to +-32767 (Q1.15)
    function [15:0] clamp_cosine;
        input [16:0] value;
        begin
            if ($signed(value) > 17'sd32767) begin
                clamp_cosine = 16'h7fff;
            end else if ($signed(value) < -17'sd32767) begin
                clamp_cosine = 16'h8001;
            end else begin
                clamp_cosine = value[15:0];
            end
        end
    endfunction

    // START VECTOR
    // The detector holds peak_i and peak_q until its next peak, which comes long after the fix.
    wire [15:0] start_i   = peak_i[16 * channel +: 16];
    wire [15:0] start_q   = peak_q[16 * channel +: 16];
    wire [17:0] start_x   = {{2{start_i[15]}}, start_i};
    wire [17:0] start_y   = {{2{start_q[15]}}, start_q};
    wire        start_neg = start_i[15];

    // ITERATION
    wire [17:0] x_shifted = $signed(x) >>> iteration;
    wire [17:0] y_shifted = $signed(y) >>> iteration;
    wire        y_negative = y[17];
    wire [17:0] x_next = y_negative ? x - y_shifted : x + y_shifted;
    wire [17:0] y_next = y_negative ? y + x_shifted : y - x_shifted;
    wire [15:0] z_next = y_negative ? z - arctangent(iteration) : z + arctangent(iteration);
    wire        last_iteration = (iteration == 4'd13);

    // DIRECTION COSINES
    // With ax = phi1 - phi0 and bx = phi3 - phi2, and the y pair alike, wrap(bx - ax) and
    // wrap(by - ay) are the same word w. (ax + bx') >>> 1 then reduces to ax + (w >>> 1).
    wire [15:0] step_x    = phase1 - phase0;
    wire [15:0] step_y    = phase2 - phase0;
    wire [15:0] unwrap    = phase0 + z - phase1 - phase2;
    wire [16:0] sum_u     = {phase1[15], phase1} + {{2{phase0[15]}}, phase0[15:1]};
    wire [16:0] sum_v     = {phase2[15], phase2} + {{2{phase0[15]}}, phase0[15:1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            channel <= 2'd0;
            iteration <= 4'd0;
            x <= 18'd0;
            y <= 18'd0;
            z <= 16'd0;
            phase0 <= 16'd0;
            phase1 <= 16'd0;
            phase2 <= 16'd0;
            fix_valid <= 1'b0;
            fix_code <= 2'd0;
            fix_lane <= 3'd0;
            fix_time <= 32'd0;
            fix_mag <= 20'd0;
            fix_u <= 16'd0;
            fix_v <= 16'd0;
        end else begin
            fix_valid <= 1'b0;
            if (peak_valid) begin
                fix_code <= peak_code;
                fix_lane <= peak_lane;
                fix_time <= peak_time;
                fix_mag <= peak_mag;
                channel <= 2'd0;
                state <= STATE_LOAD;
            end else begin
                case (state)
                    STATE_LOAD: begin
                        // Half a turn first brings the vector into the right half plane.
                        x <= start_neg ? 18'd0 - start_x : start_x;
                        y <= start_neg ? 18'd0 - start_y : start_y;
                        z <= start_neg ? 16'h8000 : 16'h0000;
                        iteration <= 4'd0;
                        state <= STATE_ROTATE;
                    end
                    STATE_ROTATE: begin
                        x <= x_next;
                        y <= y_next;
                        z <= z_next;
                        iteration <= iteration + 4'd1;
                        if (last_iteration) begin
                            channel <= channel + 2'd1;
                            if (channel == 2'd0) begin
                                phase0 <= z_next;
                            end
                            if (channel == 2'd1) begin
                                phase1 <= z_next;
                            end
                            if (channel == 2'd2) begin
                                phase2 <= z_next;
                            end
                            state <= (channel == 2'd3) ? STATE_DIFFER : STATE_LOAD;
                        end
                    end
                    STATE_DIFFER: begin
                        // z holds phi3 here. The phase registers take ax, ay and w.
                        phase1 <= step_x;
                        phase2 <= step_y;
                        phase0 <= unwrap;
                        state <= STATE_COSINES;
                    end
                    STATE_COSINES: begin
                        fix_u <= clamp_cosine(sum_u);
                        fix_v <= clamp_cosine(sum_v);
                        fix_valid <= 1'b1;
                        state <= STATE_IDLE;
                    end
                    default: begin
                        state <= STATE_IDLE;
                    end
                endcase
            end
        end
    end

    // CLOCK ENABLE
    assign bearing_busy = peak_valid || (state != STATE_IDLE) || fix_valid;

endmodule
