// Receive pad capture and FIFO word formation on rx_clk.
module rx_capture (
    input  wire       clk,
    input  wire [7:0] rx_data,
    input  wire       rx_valid,
    output reg        valid_q,
    output wire       write,
    output wire [9:0] wdata
);

    // PAD CAPTURE
    // These flops sample the pads in every cycle, reset or not, so a start flag is seen
    // correctly in the first cycle after the receive reset ends.
    reg [7:0] data_q;
    reg       valid_last;

    always @(posedge clk) begin
        data_q <= rx_data;
        valid_q <= rx_valid;
        valid_last <= valid_q;
    end

    wire start = valid_q & ~valid_last;
    wire finish = ~valid_q & valid_last;

    // FIFO WORD
    // A word is {start, end, byte}. The end word marks the fall of rx_valid and carries no byte.
    // Words of a packet cut by the reset have no start flag, and the parser drops them.
    assign write = valid_q | finish;
    assign wdata = {start, finish, valid_q ? data_q : 8'h00};

endmodule
