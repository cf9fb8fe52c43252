package gayal_tb_pkg;

    // HOST PACKET TYPES
    localparam logic [7:0] TYPE_ATTITUDE  = 8'h01;
    localparam logic [7:0] TYPE_TIME_SYNC = 8'h02;
    localparam logic [7:0] TYPE_REGISTER  = 8'h03;
    localparam logic [7:0] TYPE_REPLICA   = 8'h04;
    localparam logic [7:0] TYPE_TRANSMIT  = 8'h05;
    localparam logic [7:0] TYPE_STATUS    = 8'h06;
    localparam logic [7:0] TYPE_FIX       = 8'h81;
    localparam logic [7:0] TYPE_STATUS_TX = 8'h82;

    localparam int FIX_BYTES    = 35;
    localparam int STATUS_BYTES = 16;

    // REGISTER ADDRESSES
    localparam logic [7:0] REG_CTRL         = 8'h00;
    localparam logic [7:0] REG_IRQ_ENABLE   = 8'h01;
    localparam logic [7:0] REG_IRQ_CLEAR    = 8'h02;
    localparam logic [7:0] REG_SHIFT        = 8'h09;

    localparam logic [31:0] CTRL_RUN        = 32'h0000_0001;
    localparam logic [31:0] CTRL_LINK_RESET = 32'h0000_0100;
    localparam logic [31:0] CTRL_DP_RESET   = 32'h0000_0200;

    localparam int FLAG_CLEAR_DONE = 0;    // status flags
    localparam int FLAG_SYNC_VALID = 2;

    localparam int SAMPLE_CYCLES = 4480;
    localparam int FRAME_CYCLES  = 1120;

    // Host packets are carried left-aligned in 128 bits, byte 0 in bits 127:120.
    typedef struct packed {
        logic [7:0]   count;
        logic [127:0] data;
    } packet_t;

    // Status packet fields
    typedef struct packed {
        logic [7:0]  flags;
        logic [15:0] rpl_drops;
        logic [15:0] rx_errors;
        logic [15:0] peak_timeouts;
        logic [15:0] attitude_count;
        logic [7:0]  loaded;
        logic [15:0] fix_count;
        logic [15:0] sweep_max;
    } status_t;

    function automatic logic [7:0] packet_byte(input logic [127:0] data, input int index);
        return data[127 - 8 * index -: 8];
    endfunction

    // Completes a packet of count bytes whose last byte is the checksum.
    function automatic packet_t make_packet(input logic [127:0] body, input int count);
        packet_t packet;
        logic [7:0] sum;
        sum = 8'd0;
        for (int index = 0; index < count - 1; index++) begin
            sum = sum + packet_byte(body, index);
        end
        packet.count = 8'(count);
        packet.data = body;
        packet.data[127 - 8 * (count - 1) -: 8] = 8'd0 - sum;
        return packet;
    endfunction

    function automatic packet_t register_packet(input logic [7:0] address, input logic [31:0] value);
        return make_packet({TYPE_REGISTER, address, value, 80'd0}, 7);
    endfunction

    function automatic packet_t status_request();
        return make_packet({TYPE_STATUS, 120'd0}, 2);
    endfunction

    function automatic packet_t attitude_packet(input logic [63:0] quaternion);
        return make_packet({TYPE_ATTITUDE, quaternion, 56'd0}, 10);
    endfunction

    function automatic packet_t time_sync_packet(input logic [31:0] host_time);
        return make_packet({TYPE_TIME_SYNC, host_time, 88'd0}, 6);
    endfunction

    function automatic packet_t replica_packet(input logic [7:0] code, input logic [7:0] address,
                                               input logic [63:0] word);
        return make_packet({TYPE_REPLICA, code, address, word, 40'd0}, 12);
    endfunction

    // Flush-to-zero FP32 to real; infinities and NaNs give a huge value so that
    // every comparison with them fails.
    function automatic real fp32_to_real(input logic [31:0] bits);
        logic [63:0] double_bits;
        if (bits[30:23] == 8'd0) begin
            return 0.0;
        end
        if (bits[30:23] == 8'hFF) begin
            return 1.0e300;
        end
        double_bits = {bits[31], 11'(int'(bits[30:23]) - 127 + 1023), bits[22:0], 29'd0};
        return $bitstoreal(double_bits);
    endfunction

    function automatic real absolute(input real value);
        return (value < 0.0) ? -value : value;
    endfunction

    // Numerical rule of the fix comparison
    function automatic bit fp32_matches(input logic [31:0] got, input logic [31:0] expected,
                                        input real absolute_tolerance);
        real got_value;
        real expected_value;
        real error;
        got_value = fp32_to_real(got);
        expected_value = fp32_to_real(expected);
        if (got_value > 1.0e299 || expected_value > 1.0e299) begin
            return 1'b0;
        end
        error = absolute(got_value - expected_value);
        if (error <= absolute_tolerance) begin
            return 1'b1;
        end
        return error <= 1.0e-3 * absolute(expected_value);
    endfunction

    function automatic status_t decode_status(input logic [8 * STATUS_BYTES - 1:0] bytes);
        status_t status;
        status = bytes[8 * STATUS_BYTES - 9 -: 8 * (STATUS_BYTES - 2)];
        return status;
    endfunction

endpackage
