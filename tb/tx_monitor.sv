// verilator lint_off ZERODLY
module tx_monitor
    import gayal_tb_pkg::*;
(
    input logic       clk,
    input int         cycle,
    input logic       chip_rst_n,
    input logic       tx_clk,
    input logic       tx_valid,
    input logic [7:0] tx_data
);

    typedef struct packed {
        logic [31:0]               cycle;   // bench cycle of the first byte
        logic [8 * FIX_BYTES - 1:0] bytes;
    } fix_record_t;

    typedef struct packed {
        logic [31:0]                  cycle;
        logic [8 * STATUS_BYTES - 1:0] bytes;
    } status_record_t;

    fix_record_t    fixes [$];
    status_record_t statuses [$];
    int   errors = 0;
    int   aborted = 0;
    int   fix_total = 0;
    int   status_total = 0;
    logic abort_allowed = 1'b0;    // a datapath reset may cut the packet in flight
    logic checking = 1'b0;         // set by the bench once the chip reset has been released

    real period_ns = 7.142;

    task automatic monitor_error(input string text);
        $display("ERROR: tx monitor: %s (cycle %0d)", text, cycle);
        errors++;
    endtask

    // CLOCK
    // tx_clk must rise only on a clk rise and every second one.
    real clk_rise_ns = -1.0;
    real tx_rise_ns = -1.0;

    always @(posedge clk) begin
        clk_rise_ns = $realtime;
    end

    always @(negedge chip_rst_n) begin
        tx_rise_ns = -1.0;
    end

    always @(posedge tx_clk) begin
        real now_ns;
        now_ns = $realtime;
        if (checking && chip_rst_n === 1'b1) begin
            if (now_ns != clk_rise_ns) begin
                monitor_error("tx_clk rose away from a clk rise");
            end
            if (tx_rise_ns >= 0.0) begin
                if (now_ns - tx_rise_ns < 1.99 * period_ns || now_ns - tx_rise_ns > 2.01 * period_ns) begin
                    monitor_error($sformatf("tx_clk period %0.3f ns", now_ns - tx_rise_ns));
                end
            end
        end
        tx_rise_ns = (chip_rst_n === 1'b1) ? now_ns : -1.0;
    end

    // STABILITY
    // Data and valid are launched with the tx_clk rise, so they must hold the
    // same value a quarter cycle after it, at the falling edge and a quarter
    // cycle before the next rise.
    logic [8:0] early_value;
    logic [8:0] host_value;
    logic [8:0] late_value;

    always @(posedge tx_clk) begin
        #(0.25 * period_ns);
        early_value = {tx_valid, tx_data};
        @(negedge tx_clk);
        host_value = {tx_valid, tx_data};
        #(0.75 * period_ns);
        late_value = {tx_valid, tx_data};
        if (checking && chip_rst_n === 1'b1 && tx_clk === 1'b0) begin
            if (early_value[8] !== host_value[8] || host_value[8] !== late_value[8]) begin
                monitor_error("tx_valid changed between tx_clk rises");
            end else if (host_value[8] === 1'b1
                         && (early_value[7:0] !== host_value[7:0] || host_value[7:0] !== late_value[7:0])) begin
                monitor_error("tx_data changed between tx_clk rises");
            end
        end
    end

    // PACKETS
    logic [8 * FIX_BYTES - 1:0] packet;
    int   length = 0;
    int   idle_samples = 2;
    int   start_cycle = 0;
    logic [7:0] sum = 8'd0;

    function automatic int expected_length(input logic [7:0] packet_type);
        case (packet_type)
            TYPE_FIX:       return FIX_BYTES;
            TYPE_STATUS_TX: return STATUS_BYTES;
            default:        return 0;
        endcase
    endfunction

    task automatic close_packet();
        int wanted;
        wanted = expected_length(packet[8 * FIX_BYTES - 1 -: 8]);
        if (wanted == 0) begin
            monitor_error($sformatf("unknown packet type 0x%02x", packet[8 * FIX_BYTES - 1 -: 8]));
            return;
        end
        if (length != wanted) begin
            if (abort_allowed && length < wanted) begin
                aborted++;
                $display("NOTE: tx monitor: packet type 0x%02x cut after %0d bytes by a reset (cycle %0d)",
                         packet[8 * FIX_BYTES - 1 -: 8], length, cycle);
            end else begin
                monitor_error($sformatf("packet type 0x%02x with %0d bytes", packet[8 * FIX_BYTES - 1 -: 8], length));
            end
            return;
        end
        if (sum !== 8'd0) begin
            monitor_error($sformatf("packet type 0x%02x with checksum error", packet[8 * FIX_BYTES - 1 -: 8]));
            return;
        end
        if (wanted == FIX_BYTES) begin
            fixes.push_back({32'(start_cycle), packet});
            fix_total++;
        end else begin
            statuses.push_back({32'(start_cycle), packet[8 * FIX_BYTES - 1 -: 8 * STATUS_BYTES]});
            status_total++;
        end
    endtask

    always @(negedge tx_clk) begin
        if (!checking || chip_rst_n !== 1'b1) begin
            length = 0;
            idle_samples = 2;
        end else if ($isunknown(tx_valid)) begin
            monitor_error("tx_valid unknown");
        end else if (tx_valid) begin
            if ($isunknown(tx_data)) begin
                monitor_error("tx_data unknown while tx_valid is high");
            end
            if (length == 0) begin
                if (idle_samples < 2) begin
                    monitor_error($sformatf("%0d idle tx_clk cycles between packets", idle_samples));
                end
                packet = '0;
                sum = 8'd0;
                start_cycle = cycle;
            end
            if (length < FIX_BYTES) begin
                packet[8 * (FIX_BYTES - length) - 1 -: 8] = tx_data;
            end
            sum = sum + tx_data;
            length++;
            if ((expected_length(packet[8 * FIX_BYTES - 1 -: 8]) != 0
                 && length == expected_length(packet[8 * FIX_BYTES - 1 -: 8]) + 1) || length == FIX_BYTES + 1) begin
                monitor_error("packet longer than its type");
            end
            idle_samples = 0;
        end else begin
            if (length > 0) begin
                close_packet();
            end
            length = 0;
            if (idle_samples < 1000) begin
                idle_samples++;
            end
        end
    end

endmodule
