// Sequencer: peak queue, attitude search and the microcoded Kalman filter.
module sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,      // unused, the clock gate sits in the parent

    // peaks from the bearing unit
    input  wire         fix_valid,
    input  wire [1:0]   fix_code,
    input  wire [2:0]   fix_lane,
    input  wire [31:0]  fix_time,
    input  wire [19:0]  fix_mag,
    input  wire [15:0]  fix_u,
    input  wire [15:0]  fix_v,

    // attitude ring read port
    output wire [7:0]   att_addr,
    output wire         att_read,
    input  wire [95:0]  att_rdata,
    input  wire         att_rvalid,
    input  wire [7:0]   att_wptr,
    input  wire [8:0]   att_count,

    // configuration
    input  wire         filter_enable,
    input  wire [31:0]  sound_speed,
    input  wire [31:0]  r_range,
    input  wire [31:0]  r_bearing,
    input  wire [31:0]  q_accel,
    input  wire [31:0]  q_clock,
    input  wire [31:0]  p0_position,
    input  wire [31:0]  p0_velocity,
    input  wire [31:0]  p0_other,
    input  wire [383:0] beacon,
    input  wire [15:0]  peak_timeout,

    // time
    input  wire         sync_valid,
    input  wire [31:0]  sync_local,
    input  wire [31:0]  sync_host,
    input  wire [31:0]  tb_count,
    input  wire [3:0]   tx_time_valid,
    input  wire [127:0] tx_time,

    // fix to the transmit link
    output wire         out_valid,
    input  wire         out_ready,
    output reg  [1:0]   out_code,
    output reg  [2:0]   out_lane,
    output wire [31:0]  out_time_host,
    output reg  [19:0]  out_mag,
    output reg  [15:0]  out_u,
    output reg  [15:0]  out_v,
    output wire [31:0]  out_north,
    output wire [31:0]  out_east,
    output wire [31:0]  out_down,
    output wire [31:0]  out_range,
    output wire [31:0]  out_bias,

    // status
    output reg          peak_timeout_event,
    output wire         filter_ready,
    output reg          fix_event,
    output reg          busy
);

    // PEAK IN SERVICE
    // The taken peak is read from its slot into these registers, where it
    // stays for the program and the transmit handshake, so the slot is free
    // for the next peak of the same code.
    reg  [31:0] peak_time;
    reg  [31:0] ram_data;

    wire        take;
    wire [1:0]  take_code;
    wire        load_time;
    wire        load_lane;
    wire        load_direction;
    wire        queue_discard;
    wire        queue_holding;
    wire        queue_waiting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_code <= 2'd0;
            peak_time <= 32'd0;
            out_lane <= 3'd0;
            out_mag <= 20'd0;
            out_u <= 16'd0;
            out_v <= 16'd0;
        end else begin
            if (load_time) begin
                out_code <= take_code;
                peak_time <= ram_data;
            end
            if (load_lane) begin
                out_lane <= ram_data[22:20];
                out_mag <= ram_data[19:0];
            end
            if (load_direction) begin
                out_u <= ram_data[31:16];
                out_v <= ram_data[15:0];
            end
        end
    end

    // BEACON AND TRANSMIT TIME OF THE CODE
    wire [31:0] beacon_north = beacon[96 * out_code +: 32];
    wire [31:0] beacon_east = beacon[96 * out_code + 32 +: 32];
    wire [31:0] beacon_down = beacon[96 * out_code + 64 +: 32];
    wire [31:0] transmit_time = tx_time[32 * out_code +: 32];

    // Conditions of the microcode are registered, which keeps the ports out
    // of the path from a jump to the ROM.
    reg         range_ok;
    reg         filter_enabled;
    reg         sync_known;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            range_ok <= 1'b0;
            filter_enabled <= 1'b0;
            sync_known <= 1'b0;
        end else begin
            range_ok <= sync_valid && tx_time_valid[out_code];
            filter_enabled <= filter_enable;
            sync_known <= sync_valid;
        end
    end

    // QUEUE AND RING SEARCH
    wire [31:0] newest_time;
    wire        newest_fresh;
    wire        search_found;
    wire        search_too_old;
    wire        attitude_edge;
    wire        search_idle;
    wire        search_write;
    wire [7:0]  search_address;
    wire [31:0] search_data;
    wire [7:0]  attitude_base;
    wire        engine_idle;

    wire        queue_read;
    wire        queue_write;
    wire [7:0]  queue_address;
    wire [31:0] queue_data;
    wire        queue_grant;
    wire [7:0]  queue_base;

    seq_queue u_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .fix_valid      (fix_valid),
        .fix_code       (fix_code),
        .fix_lane       (fix_lane),
        .fix_time       (fix_time),
        .fix_mag        (fix_mag),
        .fix_u          (fix_u),
        .fix_v          (fix_v),
        .tb_count       (tb_count),
        .peak_timeout   (peak_timeout),
        .newest_time    (newest_time),
        .newest_fresh   (newest_fresh),
        .take_ready     (engine_idle && search_idle),
        .queue_base     (queue_base),
        .ram_read       (queue_read),
        .ram_write      (queue_write),
        .ram_address    (queue_address),
        .ram_write_data (queue_data),
        .ram_grant      (queue_grant),
        .ram_data       (ram_data),
        .take_code      (take_code),
        .load_time      (load_time),
        .load_lane      (load_lane),
        .load_direction (load_direction),
        .take           (take),
        .discard        (queue_discard),
        .holding        (queue_holding),
        .waiting        (queue_waiting)
    );

    seq_ring_search u_search (
        .clk            (clk),
        .rst_n          (rst_n),
        .att_addr       (att_addr),
        .att_read       (att_read),
        .att_rdata      (att_rdata),
        .att_rvalid     (att_rvalid),
        .att_wptr       (att_wptr),
        .att_count      (att_count),
        .refresh        (queue_waiting && !queue_holding),
        .newest_time    (newest_time),
        .newest_fresh   (newest_fresh),
        .start          (take),
        .target_time    (peak_time),
        .attitude_base  (attitude_base),
        .found          (search_found),
        .too_old        (search_too_old),
        .attitude_edge  (attitude_edge),
        .idle           (search_idle),
        .ram_write      (search_write),
        .ram_address    (search_address),
        .ram_write_data (search_data)
    );

    // MICROCODE ENGINE
    wire [7:0]  rom_address;
    wire [44:0] instruction;
    wire [7:0]  initialize_entry;
    wire [7:0]  fix_entry;
    wire [7:0]  covariance_base;
    wire        engine_read;
    wire        engine_write;
    wire [7:0]  engine_address;
    wire [31:0] engine_data;

    seq_microcode u_microcode (
        .clk              (clk),
        .rst_n            (rst_n),
        .address          (rom_address),
        .data             (instruction),
        .initialize_entry (initialize_entry),
        .fix_entry        (fix_entry),
        .covariance_base  (covariance_base),
        .attitude_base    (attitude_base),
        .queue_base       (queue_base)
    );

    seq_engine u_engine (
        .clk              (clk),
        .rst_n            (rst_n),
        .start_fix        (search_found),
        .attitude_edge    (attitude_edge),
        .range_ok         (range_ok),
        .filter_enable    (filter_enabled),
        .sync_valid       (sync_known),
        .idle             (engine_idle),
        .filter_ready     (filter_ready),
        .peak_time        (peak_time),
        .peak_u           (out_u),
        .peak_v           (out_v),
        .sound_speed      (sound_speed),
        .r_range          (r_range),
        .r_bearing        (r_bearing),
        .q_accel          (q_accel),
        .q_clock          (q_clock),
        .p0_position      (p0_position),
        .p0_velocity      (p0_velocity),
        .p0_other         (p0_other),
        .beacon_north     (beacon_north),
        .beacon_east      (beacon_east),
        .beacon_down      (beacon_down),
        .sync_local       (sync_local),
        .sync_host        (sync_host),
        .transmit_time    (transmit_time),
        .rom_address      (rom_address),
        .instruction      (instruction),
        .initialize_entry (initialize_entry),
        .fix_entry        (fix_entry),
        .covariance_base  (covariance_base),
        .ram_read         (engine_read),
        .ram_write        (engine_write),
        .ram_address      (engine_address),
        .ram_write_data   (engine_data),
        .ram_data         (ram_data),
        .out_valid        (out_valid),
        .out_ready        (out_ready),
        .out_time_host    (out_time_host),
        .out_north        (out_north),
        .out_east         (out_east),
        .out_down         (out_down),
        .out_range        (out_range),
        .out_bias         (out_bias)
    );

    // FILTER MEMORY
    // Every macro input comes from a register and the read data goes straight
    // into ram_data. The engine and the ring search never use the port at
    // once, and the queue takes the cycles they leave free.
    reg         ram_enable;
    reg         ram_write;
    reg  [7:0]  ram_address;
    reg  [31:0] ram_write_data;
    wire [31:0] ram_read_data;
    wire        engine_request = engine_read || engine_write;

    assign queue_grant = !search_write && !engine_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            ram_address <= 8'd0;
            ram_write_data <= 32'd0;
        end else if (search_write) begin
            ram_enable <= 1'b1;
            ram_write <= 1'b1;
            ram_address <= search_address;
            ram_write_data <= search_data;
        end else if (engine_request) begin
            ram_enable <= 1'b1;
            ram_write <= engine_write;
            ram_address <= engine_address;
            ram_write_data <= engine_data;
        end else begin
            ram_enable <= queue_read || queue_write;
            ram_write <= queue_write;
            ram_address <= queue_address;
            ram_write_data <= queue_data;
        end
    end

    sram_256x32 u_filter_ram (
        .clk    (clk),
        .enable (ram_enable),
        .write  (ram_write),
        .addr   (ram_address),
        .wdata  (ram_write_data),
        .rdata  (ram_read_data)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_data <= 32'd0;
        end else begin
            ram_data <= ram_read_data;
        end
    end

    // STATUS
    // busy opens the clock gate in front of this unit. It is set by fix_valid
    // itself and stays high for the cycle after every hand-over and event
    // pulse, so that no pulse is left standing while the clock is stopped.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_timeout_event <= 1'b0;
            fix_event <= 1'b0;
            busy <= 1'b1;
        end else begin
            peak_timeout_event <= queue_discard || search_too_old;
            fix_event <= out_valid && out_ready;
            busy <= fix_valid || queue_waiting || !engine_idle || !search_idle || search_found || search_too_old ||
                    (out_valid && out_ready);
        end
    end

endmodule
