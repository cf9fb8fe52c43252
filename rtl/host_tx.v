// Host transmit link: fix and status packets, launched on the core edges that raise tx_clk.
module host_tx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         launch,
    input  wire [111:0] status,
    input  wire         status_request,
    input  wire         out_valid,
    output reg          out_ready,
    input  wire [1:0]   out_code,
    input  wire [2:0]   out_lane,
    input  wire [31:0]  out_time_host,
    input  wire [19:0]  out_mag,
    input  wire [15:0]  out_u,
    input  wire [15:0]  out_v,
    input  wire [31:0]  out_north,
    input  wire [31:0]  out_east,
    input  wire [31:0]  out_down,
    input  wire [31:0]  out_range,
    input  wire [31:0]  out_bias,
    output reg  [7:0]   tx_data,
    output reg          tx_valid,
    output reg          fix_sent
);

    // STATES
    localparam IDLE = 2'd0;
    localparam SEND = 2'd1;
    localparam GAP = 2'd2;

    localparam TYPE_FIX = 8'h81;
    localparam TYPE_STATUS = 8'h82;

    // PACKET IMAGES
    // The type byte comes first, then the payload with its most significant byte first. The checksum
    // is added on the way out.
    // The fix is read in place, because the sequencer holds its outputs until out_ready.
    wire [271:0] fix_image = {TYPE_FIX,
                              6'd0, out_code,
                              5'd0, out_lane,
                              out_time_host,
                              4'd0, out_mag,
                              out_u,
                              out_v,
                              out_north,
                              out_east,
                              out_down,
                              out_range,
                              out_bias};
    wire [119:0] status_image = {TYPE_STATUS, status};

    // QUEUE ORDER
    // A status request is older than a fix unless that fix is already waiting in the request's cycle.
    // A request in the cycle that takes the queued status is merged with it.
    reg  [1:0] state;
    reg        sending_fix;
    reg        status_pending;
    reg        status_older;

    wire fix_in_flight = (state != IDLE) && sending_fix;
    wire take_status = (state == IDLE) && status_pending && (status_older || !out_valid);
    wire take_fix = (state == IDLE) && out_valid && !take_status;
    wire fix_waiting = out_valid && !fix_in_flight && !take_fix;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_pending <= 1'b0;
            status_older <= 1'b0;
        end else if (take_status) begin
            status_pending <= 1'b0;
        end else if (status_request && !status_pending) begin
            status_pending <= 1'b1;
            status_older <= !fix_waiting;
        end else if (take_fix) begin
            status_older <= 1'b1;
        end
    end

    // PACKET SEQUENCE
    reg [119:0] status_shift;
    reg [5:0]   position;
    reg [7:0]   sum;
    reg         gap_second;

    wire [5:0] last_position = sending_fix ? 6'd34 : 6'd15;
    wire       last_byte = (position == last_position);
    wire [7:0] fix_byte = fix_image[271 - 8 * position -: 8];
    wire [7:0] data_byte = sending_fix ? fix_byte : status_shift[119:112];
    wire [7:0] send_byte = last_byte ? (8'd0 - sum) : data_byte;
    wire       send_valid = (state == SEND);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            sending_fix <= 1'b0;
            status_shift <= 120'd0;
            position <= 6'd0;
            sum <= 8'd0;
            gap_second <= 1'b0;
            out_ready <= 1'b0;
            fix_sent <= 1'b0;
        end else begin
            out_ready <= 1'b0;
            fix_sent <= 1'b0;
            case (state)
                IDLE: begin
                    position <= 6'd0;
                    sum <= 8'd0;
                    if (take_status) begin
                        state <= SEND;
                        sending_fix <= 1'b0;
                        status_shift <= status_image;
                    end else if (take_fix) begin
                        state <= SEND;
                        sending_fix <= 1'b1;
                    end
                end
                SEND: begin
                    if (launch) begin
                        status_shift <= {status_shift[111:0], 8'd0};
                        sum <= sum + data_byte;
                        position <= position + 6'd1;
                        if (last_byte) begin
                            state <= GAP;
                            gap_second <= 1'b0;
                            out_ready <= sending_fix;
                            fix_sent <= sending_fix;
                        end
                    end
                end
                default: begin
                    if (launch) begin
                        gap_second <= 1'b1;
                        if (gap_second) begin
                            state <= IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // PORT REGISTERS
    // These sit beside the pads and take the chip reset alone. After a datapath reset they finish the
    // byte on the pins and then go idle.
    always @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            tx_valid <= 1'b0;
            tx_data <= 8'd0;
        end else if (launch) begin
            tx_valid <= send_valid;
            tx_data <= send_valid ? send_byte : 8'd0;
        end
    end

endmodule
