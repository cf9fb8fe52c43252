// Attitude ring reader of the sequencer: newest stamp and bracketing search.
module seq_ring_search (
    input  wire        clk,
    input  wire        rst_n,

    // attitude ring read port
    output reg  [7:0]  att_addr,
    output reg         att_read,
    input  wire [95:0] att_rdata,
    input  wire        att_rvalid,
    input  wire [7:0]  att_wptr,
    input  wire [8:0]  att_count,

    // newest entry, for the peak queue
    input  wire        refresh,         // peaks are waiting and none is being taken
    output reg  [31:0] newest_time,
    output wire        newest_fresh,

    // search for the entries around target_time
    input  wire        start,
    input  wire [31:0] target_time,
    input  wire [7:0]  attitude_base,
    output reg         found,           // one cycle, entries k and k+1 written
    output reg         too_old,         // one cycle, no entry at or before the target
    output reg         attitude_edge,   // k is the newest entry, so k+1 repeats it
    output wire        idle,

    // filter memory writes
    output wire        ram_write,
    output wire [7:0]  ram_address,
    output reg  [31:0] ram_write_data
);

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_NEWEST = 3'd1;
    localparam [2:0] STATE_STEP   = 3'd2;
    localparam [2:0] STATE_COPY   = 3'd3;

    reg  [2:0]  state;
    reg         newest_valid;
    reg  [7:0]  seen_wptr;
    reg  [7:0]  entry;
    reg  [8:0]  remaining;
    reg  [3:0]  word;
    reg  [7:0]  entry_k;

    // READ DATA REGISTERS
    // The ring's SRAMs sit apart from the sequencer, so the read data and
    // the sign of its distance to the target are registered here first.
    reg  [95:0] read_data;
    reg         read_valid;
    reg         at_or_before;

    wire [31:0] distance = target_time - att_rdata[95:64];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 96'd0;
            read_valid <= 1'b0;
            at_or_before <= 1'b0;
        end else begin
            read_valid <= att_rvalid;
            if (att_rvalid) begin
                read_data <= att_rdata;
                at_or_before <= !distance[31];
            end
        end
    end

    wire [31:0] stamp = read_data[95:64];
    wire [7:0]  newest_entry = att_wptr - 8'd1;
    wire [7:0]  entry_k1 = attitude_edge ? entry_k : entry_k + 8'd1;
    wire        copy_second = (word >= 4'd4);

    assign idle = (state == STATE_IDLE);
    assign newest_fresh = idle && newest_valid && (seen_wptr == att_wptr) && (att_count != 9'd0);

    // COPY TO THE FILTER MEMORY
    // Each word of entries k and k+1 is taken from its own read: stamp, then
    // q0 to q3 sign-extended.
    wire [2:0]  slice = (word >= 4'd5) ? word[2:0] - 3'd5 : word[2:0];
    assign ram_write = (state == STATE_COPY) && read_valid;
    assign ram_address = attitude_base + {4'd0, word};
    always @(*) begin
        case (slice)
            3'd1:    ram_write_data = {{16{read_data[63]}}, read_data[63:48]};
            3'd2:    ram_write_data = {{16{read_data[47]}}, read_data[47:32]};
            3'd3:    ram_write_data = {{16{read_data[31]}}, read_data[31:16]};
            3'd4:    ram_write_data = {{16{read_data[15]}}, read_data[15:0]};
            default: ram_write_data = stamp;
        endcase
    end

    // The newest stamp is read again whenever the write pointer has moved.
    // The search walks back from the newest entry to the first one stamped
    // at or before the target, at most att_count entries.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            att_addr <= 8'd0;
            att_read <= 1'b0;
            newest_time <= 32'd0;
            newest_valid <= 1'b0;
            seen_wptr <= 8'd0;
            entry <= 8'd0;
            remaining <= 9'd0;
            word <= 4'd0;
            entry_k <= 8'd0;
            found <= 1'b0;
            too_old <= 1'b0;
            attitude_edge <= 1'b0;
        end else begin
            att_read <= 1'b0;
            found <= 1'b0;
            too_old <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_STEP;
                        att_read <= 1'b1;
                        att_addr <= newest_entry;
                        entry <= newest_entry;
                        remaining <= att_count;
                        attitude_edge <= 1'b1;
                    end else if (refresh && att_count != 9'd0 && (!newest_valid || seen_wptr != att_wptr)) begin
                        state <= STATE_NEWEST;
                        att_read <= 1'b1;
                        att_addr <= newest_entry;
                        seen_wptr <= att_wptr;
                    end
                end
                STATE_NEWEST: begin
                    if (read_valid) begin
                        state <= STATE_IDLE;
                        newest_time <= stamp;
                        newest_valid <= 1'b1;
                    end
                end
                STATE_STEP: begin
                    if (read_valid) begin
                        if (at_or_before) begin
                            state <= STATE_COPY;
                            entry_k <= entry;
                            word <= 4'd0;
                            att_read <= 1'b1;
                            att_addr <= entry;
                        end else if (remaining > 9'd1) begin
                            att_read <= 1'b1;
                            att_addr <= entry - 8'd1;
                            entry <= entry - 8'd1;
                            remaining <= remaining - 9'd1;
                            attitude_edge <= 1'b0;
                        end else begin
                            state <= STATE_IDLE;
                            too_old <= 1'b1;
                        end
                    end
                end
                default: begin
                    if (read_valid) begin
                        if (word == 4'd9) begin
                            state <= STATE_IDLE;
                            found <= 1'b1;
                        end else begin
                            word <= word + 4'd1;
                            att_read <= 1'b1;
                            att_addr <= copy_second ? entry_k1 : entry_k;
                        end
                    end
                end
            endcase
        end
    end

endmodule
