// Result holding registers, unloaded on the result port one lane a cycle.
module corr_readout #(
    parameter LANES = 6
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  load,          // accumulators hold a finished correlation
    input  wire                  send,          // its code is loaded
    input  wire                  sweep_last,    // last correlation of the sweep
    input  wire [1:0]            code,
    input  wire [1:0]            channel,
    input  wire [32*LANES-1:0]   acc_i,
    input  wire [32*LANES-1:0]   acc_q,
    output reg                   res_valid,
    output reg  [1:0]            res_code,
    output reg  [1:0]            res_channel,
    output reg  [2:0]            res_lane,
    output reg  [31:0]           res_i,
    output reg  [31:0]           res_q,
    output reg                   res_last       // last result of the sweep is on the port
);

    // HOLDING REGISTERS
    // The holding registers shift towards lane 0 in every cycle and fill with zeros, so the result data
    // reads zero whenever res_valid is low. An unloaded code leaves them at zero.
    reg [32*LANES-1:0] hold_i;
    reg [32*LANES-1:0] hold_q;

    wire capture = load & send;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_i <= {32*LANES{1'b0}};
            hold_q <= {32*LANES{1'b0}};
        end else if (capture) begin
            hold_i <= acc_i;
            hold_q <= acc_q;
        end else begin
            hold_i <= {32'd0, hold_i[32*LANES-1:32]};
            hold_q <= {32'd0, hold_q[32*LANES-1:32]};
        end
    end

    // LANE SLOTS
    reg       slot_active;
    reg [2:0] slot_lane;
    reg       slot_send;
    reg       slot_last;
    reg [1:0] slot_code;
    reg [1:0] slot_channel;

    localparam [2:0] LAST_LANE = LANES[2:0] - 3'd1;

    wire slot_end = slot_active & (slot_lane == LAST_LANE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
            slot_lane <= 3'd0;
            slot_send <= 1'b0;
            slot_last <= 1'b0;
            slot_code <= 2'd0;
            slot_channel <= 2'd0;
        end else if (load) begin
            slot_active <= 1'b1;
            slot_lane <= 3'd0;
            slot_send <= send;
            slot_last <= sweep_last;
            slot_code <= code;
            slot_channel <= channel;
        end else if (slot_end) begin
            slot_active <= 1'b0;
            slot_lane <= 3'd0;
        end else if (slot_active) begin
            slot_lane <= slot_lane + 3'd1;
        end
    end

    // RESULT PORT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_last <= 1'b0;
            res_code <= 2'd0;
            res_channel <= 2'd0;
            res_lane <= 3'd0;
            res_i <= 32'd0;
            res_q <= 32'd0;
        end else begin
            res_valid <= slot_active & slot_send;
            res_last <= slot_end & slot_last;
            res_code <= slot_code;
            res_channel <= slot_channel;
            res_lane <= slot_lane;
            res_i <= hold_i[31:0];
            res_q <= hold_q[31:0];
        end
    end

endmodule
