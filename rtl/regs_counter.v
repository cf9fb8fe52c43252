// Status counter of 16 bits that saturates at 65,535.
module regs_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  increment,
    output reg  [15:0] count
);

    wire [16:0] sum = {1'b0, count} + {15'd0, increment};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
        end else if (sum[16]) begin
            count <= 16'hFFFF;
        end else begin
            count <= sum[15:0];
        end
    end

endmodule
