// verilator lint_off ZERODLY
module host_driver
    import gayal_tb_pkg::*;
(
    output logic       rx_clk,
    output logic       rx_valid,
    output logic [7:0] rx_data
);

    // The interface guarantees rx_data and rx_valid only from 3 ns before to
    // 2 ns after the rx_clk rise. Outside that window the driver puts the
    // complement on the pins, so a capture on any other instant is wrong.
    localparam real SETUP_NS = 3.0;
    localparam real HOLD_NS = 2.0;

    typedef struct packed {
        logic        aligned;    // first byte exactly on an rx_clk rise at start_ps
        logic [63:0] start_ps;   // earliest time of the first byte
        packet_t     packet;
    } item_t;

    real   period_ns = 20.0;
    real   phase_ns = 3.0;
    item_t items [$];
    int    alignment_misses = 0;
    real   last_edge_ns = 0.0;
    logic  in_packet = 1'b0;
    logic  idle = 1'b1;

    function automatic void queue_packet(input packet_t packet, input real start_ns);
        item_t item;
        item.aligned = 1'b0;
        item.start_ps = (start_ns <= 0.0) ? 64'd0 : 64'(longint'(start_ns * 1000.0));
        item.packet = packet;
        items.push_back(item);
        idle = 1'b0;
    endfunction

    // The rx_clk low phase before this packet is stretched so that its first
    // byte is captured at exactly edge_ns. A host may move its clock phase
    // between packets; only the pulse widths matter to the receiver.
    function automatic void queue_aligned(input packet_t packet, input real edge_ns);
        item_t item;
        item.aligned = 1'b1;
        item.start_ps = 64'(longint'(edge_ns * 1000.0));
        item.packet = packet;
        items.push_back(item);
        idle = 1'b0;
    endfunction

    function automatic void flush();
        items.delete();
    endfunction

    // CLOCK AND BYTES
    logic [7:0]   next_data;
    logic         next_valid;
    logic         previous_valid;
    logic [127:0] bytes;
    int           count;
    int           position;
    real          next_edge_ns;
    real          now_ns;

    initial begin
        rx_clk = 1'b0;
        rx_valid = 1'b0;
        rx_data = 8'd0;
        previous_valid = 1'b0;
        bytes = 128'd0;
        count = 0;
        position = 0;
        if (!$value$plusargs("rx_phase_ns=%f", phase_ns)) begin
            phase_ns = 3.0;
        end
        // Edges are placed on planned times rather than on the last edge plus
        // a period, so that the rounding of each delay to the time precision
        // does not add up over a packet and miss an aligned start.
        next_edge_ns = phase_ns;
        #(next_edge_ns - $realtime);
        forever begin
            rx_clk = 1'b1;
            now_ns = next_edge_ns;
            last_edge_ns = now_ns;
            next_edge_ns = now_ns + period_ns;
            previous_valid = rx_valid;

            next_valid = 1'b0;
            next_data = 8'h00;
            if (in_packet) begin
                if (position < count) begin
                    next_valid = 1'b1;
                    next_data = packet_byte(bytes, position);
                    position++;
                end else begin
                    in_packet = 1'b0;
                end
            end else if (items.size() > 0 && !previous_valid) begin
                if (items[0].aligned) begin
                    real target_ns;
                    target_ns = real'(items[0].start_ps) / 1000.0;
                    if (target_ns < next_edge_ns - 0.001) begin
                        $display("ERROR: host driver: aligned packet at %0.3f ns missed", target_ns);
                        alignment_misses++;
                        items[0].aligned = 1'b0;
                    end else if (target_ns < next_edge_ns + period_ns - 0.001) begin
                        next_edge_ns = target_ns;
                        start_item();
                    end
                end else if (real'(items[0].start_ps) / 1000.0 <= next_edge_ns + 0.001) begin
                    start_item();
                end
            end
            if (!in_packet && items.size() == 0) begin
                idle = 1'b1;
            end

            #(now_ns + HOLD_NS - $realtime);
            rx_valid = ~rx_valid;
            rx_data = ~rx_data;
            #(now_ns + period_ns / 2.0 - $realtime);
            rx_clk = 1'b0;
            #(next_edge_ns - SETUP_NS - $realtime);
            rx_valid = next_valid;
            rx_data = next_data;
            #(next_edge_ns - $realtime);
        end
    end

    task automatic start_item();
        bytes = items[0].packet.data;
        count = int'(items[0].packet.count);
        items.pop_front();
        in_packet = 1'b1;
        next_valid = 1'b1;
        next_data = packet_byte(bytes, 0);
        position = 1;
    endtask

endmodule
