// Receive packet framing, checksum and dispatch in the core domain.
module rx_parser (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        word_valid,
    input  wire [9:0]  word,
    input  wire        strobe,
    input  wire [31:0] tb_count,
    output reg         att_write,
    output wire [31:0] att_stamp,
    output wire [63:0] att_q,
    output reg         sync_write,
    output wire [31:0] sync_time,
    output reg         reg_write,
    output wire [7:0]  reg_addr,
    output wire [31:0] reg_data,
    output reg         rpl_valid,
    output wire [1:0]  rpl_code,
    output wire [7:0]  rpl_addr,
    output wire [63:0] rpl_data,
    output reg         tx_write,
    output wire [1:0]  tx_code,
    output wire [31:0] tx_host_time,
    output reg         status_request,
    output reg  [1:0]  rx_errors        // bad packets found in the last cycle
);

    // PACKET TYPES
    localparam TYPE_ATTITUDE = 3'd1;
    localparam TYPE_SYNC = 3'd2;
    localparam TYPE_REGISTER = 3'd3;
    localparam TYPE_REPLICA = 3'd4;
    localparam TYPE_TRANSMIT = 3'd5;
    localparam TYPE_STATUS = 3'd6;

    // WORD FIELDS
    wire [7:0] data = word[7:0];
    wire word_start = word_valid & word[9];
    wire word_end = word_valid & word[8];
    wire word_byte = word_valid & ~word[9] & ~word[8];

    // ATTITUDE STROBE
    reg        strobe_last;
    reg [31:0] strobe_stamp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_last <= 1'b0;
            strobe_stamp <= 32'd0;
        end else begin
            strobe_last <= strobe;
            if (strobe && !strobe_last) begin
                strobe_stamp <= tb_count;
            end
        end
    end

    // TYPE DECODE
    // remaining counts the bytes after the type byte, checksum included.
    reg       type_known;
    reg [3:0] type_remaining;

    always @(*) begin
        type_known = 1'b1;
        case (data)
            8'h01: type_remaining = 4'd9;
            8'h02: type_remaining = 4'd5;
            8'h03: type_remaining = 4'd6;
            8'h04: type_remaining = 4'd11;
            8'h05: type_remaining = 4'd6;
            8'h06: type_remaining = 4'd1;
            default: begin
                type_known = 1'b0;
                type_remaining = 4'd0;
            end
        endcase
    end

    // FRAMING
    reg        in_packet;
    reg [2:0]  packet_type;
    reg [3:0]  remaining;
    reg        overlong;
    reg [7:0]  sum;
    reg [79:0] payload;
    reg [31:0] packet_stamp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            packet_type <= 3'd0;
            remaining <= 4'd0;
            overlong <= 1'b0;
            sum <= 8'd0;
            packet_stamp <= 32'd0;
        end else if (word_start) begin
            in_packet <= type_known;
            packet_type <= data[2:0];
            remaining <= type_remaining;
            overlong <= 1'b0;
            sum <= data;
            packet_stamp <= strobe_stamp;
        end else if (word_byte && in_packet) begin
            if (remaining == 4'd0) begin
                overlong <= 1'b1;
            end else begin
                remaining <= remaining - 4'd1;
                sum <= sum + data;
            end
        end else if (word_end) begin
            in_packet <= 1'b0;
        end
    end

    // The checksum byte is not kept, so the last payload byte always lands in bits 7:0.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload <= 80'd0;
        end else if (word_byte && in_packet && remaining > 4'd1) begin
            payload <= {payload[71:0], data};
        end
    end

    // CHECKS
    wire code_good = (packet_type == TYPE_REPLICA) ? (payload[79:74] == 6'd0) :
                     (packet_type == TYPE_TRANSMIT) ? (payload[39:34] == 6'd0) :
                     1'b1;
    wire complete = in_packet & (remaining == 4'd0) & ~overlong & (sum == 8'd0) & code_good;
    wire commit = word_end & complete;
    wire abandoned = word_start & in_packet;
    wire unknown = word_start & ~type_known;
    wire failed = word_end & in_packet & ~complete;

    // DISPATCH
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            att_write <= 1'b0;
            sync_write <= 1'b0;
            reg_write <= 1'b0;
            rpl_valid <= 1'b0;
            tx_write <= 1'b0;
            status_request <= 1'b0;
            rx_errors <= 2'd0;
        end else begin
            att_write <= commit && packet_type == TYPE_ATTITUDE;
            sync_write <= commit && packet_type == TYPE_SYNC;
            reg_write <= commit && packet_type == TYPE_REGISTER;
            rpl_valid <= commit && packet_type == TYPE_REPLICA;
            tx_write <= commit && packet_type == TYPE_TRANSMIT;
            status_request <= commit && packet_type == TYPE_STATUS;
            rx_errors <= {1'b0, abandoned | failed} + {1'b0, unknown};
        end
    end

    // Fields stay in place for the cycle of the pulse and the cycle after it, because the next
    // packet's type byte is the earliest word that can follow an end word and it does not shift
    // the payload.
    assign att_stamp = packet_stamp;
    assign att_q = payload[63:0];
    assign sync_time = payload[31:0];
    assign reg_addr = payload[39:32];
    assign reg_data = payload[31:0];
    assign rpl_code = payload[73:72];
    assign rpl_addr = payload[71:64];
    assign rpl_data = payload[63:0];
    assign tx_code = payload[33:32];
    assign tx_host_time = payload[31:0];

endmodule
