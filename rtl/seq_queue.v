// Peak queue of the sequencer: one slot per code, kept in the filter memory.
module seq_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        fix_valid,
    input  wire [1:0]  fix_code,
    input  wire [2:0]  fix_lane,
    input  wire [31:0] fix_time,
    input  wire [19:0] fix_mag,
    input  wire [15:0] fix_u,
    input  wire [15:0] fix_v,

    input  wire [31:0] tb_count,
    input  wire [15:0] peak_timeout,
    input  wire [31:0] newest_time,     // stamp of the newest attitude entry
    input  wire        newest_fresh,
    input  wire        take_ready,      // engine and ring search idle
    input  wire [7:0]  queue_base,

    // filter memory, a request is granted when nothing else uses the port
    output wire        ram_read,
    output wire        ram_write,
    output wire [7:0]  ram_address,
    output wire [31:0] ram_write_data,
    input  wire        ram_grant,
    input  wire [31:0] ram_data,

    output reg  [1:0]  take_code,
    output wire        load_time,       // ram_data holds T of the taken peak
    output wire        load_lane,       // ram_data holds lane and magnitude
    output wire        load_direction,  // ram_data holds u and v
    output wire        take,            // the peak is loaded, search for it
    output wire        discard,         // one cycle per peak dropped on timeout
    output wire        holding,         // a peak is being taken, the newest stamp must stay
    output wire        waiting
);

    // CAPTURE
    // A new peak is held here until its three words are written to its
    // slot: T, then lane and magnitude, then u and v. Peaks come at least
    // 512 cycles apart and the writes take a few free cycles.
    reg         capture_pending;
    reg  [1:0]  capture_word;
    reg  [1:0]  capture_code;
    reg  [2:0]  capture_lane;
    reg  [31:0] capture_time;
    reg  [19:0] capture_mag;
    reg  [15:0] capture_u;
    reg  [15:0] capture_v;
    reg  [3:0]  slot_valid;

    // POLL
    // While the engine is idle, T of one waiting slot is read every 16
    // cycles and checked. The other two words are read only for a peak
    // that is taken.
    localparam [3:0] POLL_IDLE   = 4'd0;
    localparam [3:0] POLL_TIME   = 4'd1;
    localparam [3:0] POLL_WAIT   = 4'd2;
    localparam [3:0] POLL_ARRIVE = 4'd3;
    localparam [3:0] POLL_CHECK  = 4'd4;
    localparam [3:0] POLL_DECIDE = 4'd5;
    localparam [3:0] POLL_LANE   = 4'd6;
    localparam [3:0] POLL_DIRECT = 4'd7;
    localparam [3:0] POLL_FETCH  = 4'd8;
    localparam [3:0] POLL_LOAD   = 4'd9;
    localparam [3:0] POLL_TAKE   = 4'd10;

    reg  [3:0]  poll_state;
    reg  [3:0]  poll_timer;
    reg  [31:0] age;
    reg         bracketed;
    reg  [20:0] timeout_part;
    reg  [25:0] timeout_cycles;

    // CHECK OF THE READ SLOT
    // A peak is dropped once the time base is more than the limit past its
    // arrival time T, and taken once the newest attitude entry is stamped at
    // or after T. T stays in ram_data for both cycles, and the age is
    // registered between the subtraction and the comparison.
    wire [31:0] lead = newest_time - ram_data;
    wire        expired = !age[31] && (age[30:0] > {5'd0, timeout_cycles});
    wire        deciding = (poll_state == POLL_DECIDE);
    wire        eligible = !expired && bracketed && newest_fresh && take_ready;

    wire        capture_blocked = (poll_state != POLL_IDLE) && (capture_code == take_code);
    wire        slot_ready = slot_valid[take_code] && !(capture_pending && capture_code == take_code);
    wire        poll_start = (poll_state == POLL_IDLE) && (poll_timer == 4'd0) && take_ready && slot_ready;

    assign discard = deciding && expired;
    assign load_time = deciding && eligible;
    assign load_lane = (poll_state == POLL_LOAD);
    assign load_direction = (poll_state == POLL_TAKE);
    assign take = (poll_state == POLL_TAKE);
    assign holding = (poll_state >= POLL_DECIDE);
    assign waiting = (|slot_valid) || capture_pending || (poll_state != POLL_IDLE);

    // MEMORY REQUESTS
    wire        poll_read = (poll_state == POLL_TIME) || (poll_state == POLL_LANE) || (poll_state == POLL_DIRECT);
    wire        capture_write = capture_pending && !capture_blocked && !poll_read;
    reg  [1:0]  poll_word;
    always @(*) begin
        case (poll_state)
            POLL_LANE:   poll_word = 2'd1;
            POLL_DIRECT: poll_word = 2'd2;
            default:     poll_word = 2'd0;
        endcase
    end
    wire [1:0]  word = poll_read ? poll_word : capture_word;
    wire [1:0]  slot = poll_read ? take_code : capture_code;

    assign ram_read = poll_read;
    assign ram_write = capture_write;
    assign ram_address = queue_base + {4'd0, slot, 2'd0} - {6'd0, slot} + {6'd0, word};

    reg  [31:0] capture_data;
    always @(*) begin
        case (capture_word)
            2'd1:    capture_data = {9'd0, capture_lane, capture_mag};
            2'd2:    capture_data = {capture_u, capture_v};
            default: capture_data = capture_time;
        endcase
    end
    assign ram_write_data = capture_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_pending <= 1'b0;
            capture_word <= 2'd0;
            capture_code <= 2'd0;
            capture_lane <= 3'd0;
            capture_time <= 32'd0;
            capture_mag <= 20'd0;
            capture_u <= 16'd0;
            capture_v <= 16'd0;
            slot_valid <= 4'd0;
            poll_state <= POLL_IDLE;
            poll_timer <= 4'd0;
            age <= 32'd0;
            bracketed <= 1'b0;
            take_code <= 2'd0;
            timeout_part <= 21'd0;
            timeout_cycles <= 26'd0;
        end else begin
            // timeout limit, PEAK_TIMEOUT times 1024 - 24 in two steps
            timeout_part <= {1'b0, peak_timeout, 4'd0} + {2'b00, peak_timeout, 3'd0};
            timeout_cycles <= {peak_timeout, 10'd0} - {5'd0, timeout_part};

            // capture and slot writes
            if (fix_valid) begin
                capture_pending <= 1'b1;
                capture_word <= 2'd0;
                capture_code <= fix_code;
                capture_lane <= fix_lane;
                capture_time <= fix_time;
                capture_mag <= fix_mag;
                capture_u <= fix_u;
                capture_v <= fix_v;
            end else if (capture_write && ram_grant) begin
                capture_word <= capture_word + 2'd1;
                if (capture_word == 2'd2) begin
                    capture_pending <= 1'b0;
                end
            end

            // slot state; a completed capture wins over a take of the same slot
            if (discard || load_time) begin
                slot_valid[take_code] <= 1'b0;
            end
            if (capture_write && ram_grant && capture_word == 2'd2) begin
                slot_valid[capture_code] <= 1'b1;
            end

            // poll sequence
            if (poll_timer != 4'd0) begin
                poll_timer <= poll_timer - 4'd1;
            end
            age <= tb_count - ram_data;
            bracketed <= !lead[31];
            case (poll_state)
                POLL_IDLE: begin
                    if (poll_start) begin
                        poll_state <= POLL_TIME;
                    end else if (!slot_ready) begin
                        take_code <= take_code + 2'd1;
                    end
                end
                POLL_DECIDE: begin
                    if (eligible) begin
                        poll_state <= POLL_LANE;
                    end else begin
                        poll_state <= POLL_IDLE;
                        poll_timer <= 4'd15;
                        take_code <= take_code + 2'd1;
                    end
                end
                POLL_TAKE: begin
                    poll_state <= POLL_IDLE;
                    take_code <= take_code + 2'd1;
                end
                default: begin
                    poll_state <= poll_state + 4'd1;
                end
            endcase
        end
    end

endmodule
