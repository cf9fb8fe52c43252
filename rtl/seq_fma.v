// FP32 multiply-add and integer-to-float conversion for the sequencer.
module seq_fma (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,           // every input is held for this cycle and the next
    input  wire        convert,         // integer-to-float of a instead of a * b + c
    input  wire [1:0]  convert_part,    // 0 whole word, 1 upper half, 2 lower half
    input  wire [4:0]  convert_shift,   // result scaled by 2^-convert_shift
    input  wire        negate_product,
    input  wire        negate_addend,
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire [31:0] c,
    output reg  [31:0] result,          // valid while done is high
    output reg         done
);

    // UNPACK
    wire [7:0]  exponent_a = a[30:23];
    wire [7:0]  exponent_b = b[30:23];
    wire [7:0]  exponent_c = c[30:23];
    wire        zero_a = (exponent_a == 8'd0);
    wire        zero_b = (exponent_b == 8'd0);
    wire        zero_c = (exponent_c == 8'd0);
    wire        special = (exponent_a == 8'hFF) || (exponent_b == 8'hFF) || (exponent_c == 8'hFF);
    wire [23:0] mantissa_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
    wire [23:0] mantissa_b = zero_b ? 24'd0 : {1'b1, b[22:0]};
    wire [23:0] mantissa_c = zero_c ? 24'd0 : {1'b1, c[22:0]};
    wire        product_zero = zero_a || zero_b || convert;
    wire        sign_product = a[31] ^ b[31] ^ negate_product;
    wire        sign_addend = c[31] ^ negate_addend;
    wire        subtract = sign_product ^ sign_addend;

    // ALIGNMENT
    // The sum window has 76 bits. The product occupies bits 47:0 and the
    // addend's leading bit lands at 46 - d, d being the product exponent minus
    // the addend exponent. An addend more than 27 places above the product is
    // clamped to bit 73, and the product then counts as one unit in bit 0,
    // which rounds the same way because it stays below an eighth of an ulp.
    wire signed [10:0] align_shift = $signed({3'b000, exponent_a}) + $signed({3'b000, exponent_b})
                                   - $signed({3'b000, exponent_c}) - 11'sd100;
    wire        clamp = product_zero || (align_shift[10] && !zero_c);
    wire [6:0]  shift_amount = (align_shift > 11'sd76) ? 7'd76 : align_shift[6:0];
    wire [75:0] addend_window = {2'b00, mantissa_c, 50'd0};
    wire [75:0] addend_shifted = addend_window >> shift_amount;
    wire [7:0]  lost_count = (shift_amount > 7'd50) ? {1'b0, shift_amount - 7'd50} : 8'd0;
    reg  [23:0] lost_mask;
    integer     mask_index;
    always @(*) begin
        for (mask_index = 0; mask_index < 24; mask_index = mask_index + 1) begin
            lost_mask[mask_index] = (mask_index < lost_count);
        end
    end
    wire        addend_sticky = !clamp && |(mantissa_c & lost_mask);
    wire [75:0] addend_selected = clamp ? addend_window : addend_shifted;

    // CONVERSION INPUT
    reg  [31:0] convert_value;
    always @(*) begin
        case (convert_part)
            2'd1:    convert_value = {{16{a[31]}}, a[31:16]};
            2'd2:    convert_value = {{16{a[15]}}, a[15:0]};
            default: convert_value = a;
        endcase
    end

    // The biased result exponent is the leading-one position plus this base.
    wire signed [10:0] base_product = $signed({3'b000, exponent_a}) + $signed({3'b000, exponent_b}) - 11'sd173;
    wire signed [10:0] base_addend = $signed({3'b000, exponent_c}) - 11'sd73;
    wire signed [10:0] base_convert = 11'sd127 - $signed({6'd0, convert_shift});

    // SHARED MULTIPLIER
    // One 24x12 multiplier takes the low half of b in the start cycle and the
    // high half in the next, so an operation may start every second cycle.
    reg         second_half;
    wire [11:0] multiplier_b = second_half ? mantissa_b[23:12] : mantissa_b[11:0];
    wire [35:0] partial = mantissa_a * multiplier_b;

    // STAGE 1 AND 2
    reg  [35:0] product_low;
    reg  [35:0] product_high;
    reg  [75:0] addend_aligned;
    reg         carry_2;
    reg         sticky_2;
    reg         sign_2;
    reg         zero_sign_2;
    reg         special_2;
    reg  signed [10:0] base_2;
    reg         stage_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low <= 36'd0;
        end else if (start) begin
            product_low <= clamp ? {35'd0, !product_zero} : partial;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_half <= 1'b0;
            stage_2 <= 1'b0;
            product_high <= 36'd0;
            addend_aligned <= 76'd0;
            carry_2 <= 1'b0;
            sticky_2 <= 1'b0;
            sign_2 <= 1'b0;
            zero_sign_2 <= 1'b0;
            special_2 <= 1'b0;
            base_2 <= 11'sd0;
        end else begin
            second_half <= start;
            stage_2 <= second_half;
            product_high <= clamp ? 36'd0 : partial;
            if (convert) begin
                addend_aligned <= {{44{convert_value[31]}}, convert_value};
                carry_2 <= 1'b0;
                sticky_2 <= 1'b0;
                sign_2 <= 1'b0;
                zero_sign_2 <= 1'b0;
                special_2 <= 1'b0;
                base_2 <= base_convert;
            end else begin
                addend_aligned <= subtract ? ~addend_selected : addend_selected;
                carry_2 <= subtract && !addend_sticky;
                sticky_2 <= addend_sticky;
                sign_2 <= sign_product;
                zero_sign_2 <= sign_product & sign_addend;
                special_2 <= special;
                base_2 <= clamp ? base_addend : base_product;
            end
        end
    end

    // STAGE 3: SUM
    wire [75:0] sum = {40'd0, product_low} + {28'd0, product_high, 12'd0} + addend_aligned + {75'd0, carry_2};

    reg  [75:0] sum_3;
    reg         sticky_3;
    reg         sign_3;
    reg         zero_sign_3;
    reg         special_3;
    reg  signed [10:0] base_3;
    reg         stage_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_3 <= 76'd0;
            sticky_3 <= 1'b0;
            sign_3 <= 1'b0;
            zero_sign_3 <= 1'b0;
            special_3 <= 1'b0;
            base_3 <= 11'sd0;
            stage_3 <= 1'b0;
        end else begin
            sum_3 <= sum;
            sticky_3 <= sticky_2;
            sign_3 <= sign_2;
            zero_sign_3 <= zero_sign_2;
            special_3 <= special_2;
            base_3 <= base_2;
            stage_3 <= stage_2;
        end
    end

    // STAGE 4: ZERO COUNTS
    // A negative sum is kept as its ones' complement F, the magnitude being
    // F + 1 exactly because a negative sum never carries a sticky addend.
    // The +1 is added after normalization, on the kept bits only, which
    // keeps a 75-bit increment out of this stage. Negation keeps the
    // trailing zeros, so they are counted on the sum itself.
    wire        negative = sum_3[75];
    wire [74:0] flipped = negative ? ~sum_3[74:0] : sum_3[74:0];
    reg  [6:0]  leading_zeros;
    reg  [6:0]  trailing_zeros;
    integer     zero_index;
    always @(*) begin
        leading_zeros = 7'd75;
        trailing_zeros = 7'd75;
        for (zero_index = 0; zero_index < 75; zero_index = zero_index + 1) begin
            if (flipped[zero_index]) begin
                leading_zeros = 7'd74 - zero_index[6:0];
            end
            if (sum_3[74 - zero_index]) begin
                trailing_zeros = 7'd74 - zero_index[6:0];
            end
        end
    end

    reg  [74:0] flipped_4;
    reg         negative_4;
    reg  [6:0]  leading_zeros_4;
    reg  [6:0]  trailing_zeros_4;
    reg         sticky_4;
    reg         sign_4;
    reg         zero_sign_4;
    reg         special_4;
    reg  signed [10:0] base_4;
    reg         stage_4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flipped_4 <= 75'd0;
            negative_4 <= 1'b0;
            leading_zeros_4 <= 7'd0;
            trailing_zeros_4 <= 7'd0;
            sticky_4 <= 1'b0;
            sign_4 <= 1'b0;
            zero_sign_4 <= 1'b0;
            special_4 <= 1'b0;
            base_4 <= 11'sd0;
            stage_4 <= 1'b0;
        end else begin
            flipped_4 <= flipped;
            negative_4 <= negative;
            leading_zeros_4 <= leading_zeros;
            trailing_zeros_4 <= trailing_zeros;
            sticky_4 <= sticky_3;
            sign_4 <= sign_3 ^ negative;
            zero_sign_4 <= zero_sign_3;
            special_4 <= special_3;
            base_4 <= base_3;
            stage_4 <= stage_3;
        end
    end

    // STAGE 5: NORMALIZE
    // Only bits 75 to 50 are kept. The +1 of a negative sum lands at bit
    // 50 as a carry when every lower bit of F is one, or inside the kept
    // bits when the shift is 50 or more. A magnitude that is a power of two
    // then reaches bit 75 and is taken one place higher.
    wire [75:0] normalized = {1'b0, flipped_4} << leading_zeros_4;
    wire [7:0]  lost_position = {1'b0, trailing_zeros_4} + {1'b0, leading_zeros_4};
    wire        lost_nonzero = (lost_position < 8'd50);
    wire [6:0]  inside_position = leading_zeros_4 - 7'd50;
    reg  [25:0] increment;
    always @(*) begin
        if (!negative_4) begin
            increment = 26'd0;
        end else if (leading_zeros_4 < 7'd50) begin
            increment = {25'd0, !lost_nonzero};
        end else begin
            increment = 26'd1 << inside_position[4:0];
        end
    end
    wire [25:0] kept = normalized[75:50] + increment;
    wire        overshoot = kept[25];
    wire signed [10:0] exponent_5 = base_4 + 11'sd74 - $signed({4'd0, leading_zeros_4}) + {10'd0, overshoot};

    reg  [23:0] mantissa_5;
    reg         guard_5;
    reg         sticky_5;
    reg         zero_5;
    reg         sign_5;
    reg         special_5;
    reg  signed [10:0] biased_5;
    reg         stage_5;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mantissa_5 <= 24'd0;
            guard_5 <= 1'b0;
            sticky_5 <= 1'b0;
            zero_5 <= 1'b0;
            sign_5 <= 1'b0;
            special_5 <= 1'b0;
            biased_5 <= 11'sd0;
            stage_5 <= 1'b0;
        end else begin
            mantissa_5 <= overshoot ? kept[25:2] : kept[24:1];
            guard_5 <= overshoot ? kept[1] : kept[0];
            sticky_5 <= lost_nonzero || sticky_4 || (overshoot && kept[0]);
            zero_5 <= !(kept[25] || kept[24]);
            sign_5 <= (kept[25] || kept[24]) ? sign_4 : zero_sign_4;
            special_5 <= special_4;
            biased_5 <= exponent_5;
            stage_5 <= stage_4;
        end
    end

    // STAGE 6: ROUND AND PACK
    wire        round_up = guard_5 && (sticky_5 || mantissa_5[0]);
    wire [24:0] rounded = {1'b0, mantissa_5} + {24'd0, round_up};
    wire signed [10:0] exponent_6 = biased_5 + {10'd0, rounded[24]};
    wire [22:0] fraction_6 = rounded[24] ? rounded[23:1] : rounded[22:0];
    reg  [31:0] packed_6;

    always @(*) begin
        if (special_5) begin
            packed_6 = 32'h7FC0_0000;
        end else if (zero_5 || exponent_6 < 11'sd1) begin
            packed_6 = {sign_5, 31'd0};
        end else if (exponent_6 > 11'sd254) begin
            packed_6 = {sign_5, 8'hFF, 23'd0};
        end else begin
            packed_6 = {sign_5, exponent_6[7:0], fraction_6};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= 32'd0;
            done <= 1'b0;
        end else begin
            result <= packed_6;
            done <= stage_5;
        end
    end

endmodule
