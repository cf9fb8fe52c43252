// Free-running core-cycle counter, PPS time-sync pair and beacon transmit times.
module time_base (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pps,
    input  wire         sync_write,
    input  wire [31:0]  sync_time,
    input  wire         tx_write,
    input  wire [1:0]   tx_code,
    input  wire [31:0]  tx_host_time,
    output wire [31:0]  tb_count,
    output reg          sync_valid,
    output reg  [31:0]  sync_local,
    output reg  [31:0]  sync_host,
    output reg  [3:0]   tx_time_valid,
    output reg  [127:0] tx_time
);

    // COUNTER
    // The upper half steps on a carry registered one cycle ahead, so no path spans 32 bits.
    reg [15:0] count_low;
    reg [15:0] count_high;
    reg        low_wraps;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_low <= 16'd0;
            count_high <= 16'd0;
            low_wraps <= 1'b0;
        end else begin
            count_low <= count_low + 16'd1;
            low_wraps <= (count_low == 16'hFFFE);
            if (low_wraps) begin
                count_high <= count_high + 16'd1;
            end
        end
    end

    assign tb_count = {count_high, count_low};

    // PPS EDGE
    wire pps_sync;
    reg  pps_last;

    sync_2ff u_pps_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (pps),
        .q     (pps_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pps_last <= 1'b0;
        end else begin
            pps_last <= pps_sync;
        end
    end

    wire pps_rise = pps_sync & ~pps_last;

    // TIME-SYNC PAIR
    // A host time written in the cycle of a PPS rise waits for the next rise.
    reg        pending_valid;
    reg [31:0] pending_time;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_time <= 32'd0;
        end else if (sync_write) begin
            pending_valid <= 1'b1;
            pending_time <= sync_time;
        end else if (pps_rise) begin
            pending_valid <= 1'b0;
        end
    end

    wire pair_latch = pps_rise & pending_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_local <= 32'd0;
            sync_host <= 32'd0;
        end else if (pair_latch) begin
            sync_local <= tb_count;
            sync_host <= pending_time;
        end
    end

    // PAIR OFFSET
    // The offset local minus host is formed in two 16-bit steps after the latch and then taken
    // whole, so no add spans 32 bits. It is never taken in the cycle that starts a conversion,
    // because the conversion reads it in two cycles.
    reg        offset_low_step;
    reg        offset_high_step;
    reg [16:0] offset_low;
    reg [31:0] sync_offset;

    wire offset_take = offset_high_step & ~tx_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_low_step <= 1'b0;
            offset_high_step <= 1'b0;
            offset_low <= 17'd0;
            sync_offset <= 32'd0;
            sync_valid <= 1'b0;
        end else begin
            offset_low_step <= pair_latch;
            if (offset_low_step) begin
                offset_low <= {1'b0, sync_local[15:0]} - {1'b0, sync_host[15:0]};
                offset_high_step <= 1'b1;
            end else if (offset_take) begin
                offset_high_step <= 1'b0;
            end
            if (offset_take) begin
                sync_offset[15:0] <= offset_low[15:0];
                sync_offset[31:16] <= sync_local[31:16] - sync_host[31:16] - {15'd0, offset_low[16]};
                sync_valid <= 1'b1;
            end
        end
    end

    // TRANSMIT TIMES
    // A transmit time is converted to local time in two 16-bit steps and marked valid only if the
    // pair was valid when the packet arrived. The entry reads as invalid between the two steps.
    // The parser keeps tx_host_time in place for the cycle after its pulse.
    reg        convert_high;
    reg [1:0]  convert_code;
    reg        convert_carry;
    integer    code;

    wire [16:0] low_sum = {1'b0, tx_host_time[15:0]} + {1'b0, sync_offset[15:0]};
    wire [15:0] high_sum = tx_host_time[31:16] + sync_offset[31:16] + {15'd0, convert_carry};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            convert_high <= 1'b0;
            convert_code <= 2'd0;
            convert_carry <= 1'b0;
            tx_time_valid <= 4'd0;
            tx_time <= 128'd0;
        end else if (tx_write) begin
            convert_high <= 1'b1;
            convert_code <= tx_code;
            convert_carry <= low_sum[16];
            for (code = 0; code < 4; code = code + 1) begin
                if (tx_code == code[1:0]) begin
                    tx_time_valid[code] <= 1'b0;
                    tx_time[32*code +: 16] <= low_sum[15:0];
                end
            end
        end else if (convert_high) begin
            convert_high <= 1'b0;
            for (code = 0; code < 4; code = code + 1) begin
                if (convert_code == code[1:0]) begin
                    tx_time_valid[code] <= sync_valid;
                    tx_time[32*code+16 +: 16] <= high_sum;
                end
            end
        end
    end

endmodule
