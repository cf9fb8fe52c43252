// One Doppler lane: complex 16x4 multiply, then 32-bit accumulate.
module corr_lane (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [7:0]    tap,        // selected replica byte {I, Q}, registered here
    input  wire [31:0]   sample,     // registered history word {I, Q}
    input  wire          first,      // tap 0 of a correlation, with sample
    output reg  [31:0]   acc_i,
    output reg  [31:0]   acc_q
);

    // TAP RECODING
    // Each 4-bit tap is held as two radix-4 digits {negate, double, single}, so that a product is two rows
    // with no encoder behind the register.
    function [5:0] recode;
        input [3:0] value;
        begin
            recode[0] = value[0];
            recode[1] = value[1] & ~value[0];
            recode[2] = value[1];
            recode[3] = value[2] ^ value[1];
            recode[4] = (value[3] & ~value[2] & ~value[1]) | (~value[3] & value[2] & value[1]);
            recode[5] = value[3];
        end
    endfunction

    // Sum of the two digit rows, each negated by inversion and a carry in.
    function [19:0] product;
        input [15:0] value;
        input [5:0]  digits;
        reg   [17:0] low;
        reg   [17:0] high;
        begin
            low = digits[0] ? {{2{value[15]}}, value} : (digits[1] ? {value[15], value, 1'b0} : 18'd0);
            high = digits[3] ? {{2{value[15]}}, value} : (digits[4] ? {value[15], value, 1'b0} : 18'd0);
            low = low ^ {18{digits[2]}};
            high = high ^ {18{digits[5]}};
            product = {{2{low[17]}}, low} + {high, 2'b00} + {19'd0, digits[2]} + {17'd0, digits[5], 2'b00};
        end
    endfunction

    // DIGIT REGISTERS
    // Every product has its own copy of the digits to keep their fan-out at one row.
    reg [5:0] digits_ii;
    reg [5:0] digits_qi;
    reg [5:0] digits_qq;
    reg [5:0] digits_iq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            digits_ii <= 6'd0;
            digits_qi <= 6'd0;
            digits_qq <= 6'd0;
            digits_iq <= 6'd0;
        end else begin
            digits_ii <= recode(tap[7:4]);
            digits_qi <= recode(tap[7:4]);
            digits_qq <= recode(tap[3:0]);
            digits_iq <= recode(tap[3:0]);
        end
    end

    // PRODUCT REGISTERS
    // The four real products are registered apart and combined in the accumulator's adder, which leaves
    // the multiply alone in its cycle.
    wire [15:0] sample_i = sample[31:16];
    wire [15:0] sample_q = sample[15:0];

    reg [19:0] product_ii;
    reg [19:0] product_qq;
    reg [19:0] product_iq;
    reg [19:0] product_qi;
    reg        product_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ii <= 20'd0;
            product_qq <= 20'd0;
            product_iq <= 20'd0;
            product_qi <= 20'd0;
            product_first <= 1'b0;
        end else begin
            product_ii <= product(sample_i, digits_ii);
            product_qq <= product(sample_q, digits_qq);
            product_iq <= product(sample_i, digits_iq);
            product_qi <= product(sample_q, digits_qi);
            product_first <= first;
        end
    end

    // ACCUMULATORS
    wire [31:0] base_i = product_first ? 32'd0 : acc_i;
    wire [31:0] base_q = product_first ? 32'd0 : acc_q;
    wire [31:0] term_ii = {{12{product_ii[19]}}, product_ii};
    wire [31:0] term_qq = {{12{product_qq[19]}}, product_qq};
    wire [31:0] term_iq = {{12{product_iq[19]}}, product_iq};
    wire [31:0] term_qi = {{12{product_qi[19]}}, product_qi};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i <= 32'd0;
            acc_q <= 32'd0;
        end else begin
            acc_i <= base_i + term_ii - term_qq;
            acc_q <= base_q + term_iq + term_qi;
        end
    end

endmodule
