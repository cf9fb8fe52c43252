// Control and configuration registers, status counters and interrupt.
module regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         dp_rst_n,
    input  wire         write,
    input  wire [7:0]   addr,
    input  wire [31:0]  wdata,
    input  wire [1:0]   rx_errors,
    input  wire         rpl_drop,
    input  wire         peak_timeout_event,
    input  wire         fix_sent,
    input  wire         smp_valid,
    input  wire [1:0]   smp_channel,
    input  wire         res_valid,
    input  wire         ctl_busy,
    input  wire         ctl_sweeping,
    input  wire [3:0]   ctl_loaded,
    input  wire [8:0]   att_count,
    input  wire         filter_ready,
    input  wire         sync_valid,
    output reg          ctl_run,
    output reg          filter_enable,
    output reg          link_reset,
    output reg          dp_reset,
    output reg          irq,
    output reg  [79:0]  thresh,
    output reg  [7:0]   confirm,
    output reg  [3:0]   shift,
    output reg  [15:0]  latency,
    output reg  [15:0]  peak_timeout,
    output reg  [383:0] beacon,
    output reg  [31:0]  sound_speed,
    output reg  [31:0]  r_range,
    output reg  [31:0]  r_bearing,
    output reg  [31:0]  q_accel,
    output reg  [31:0]  q_clock,
    output reg  [31:0]  p0_position,
    output reg  [31:0]  p0_velocity,
    output reg  [31:0]  p0_other,
    output wire [111:0] status
);

    // ADDRESSES
    localparam ADDR_CTRL = 8'h00;
    localparam ADDR_IRQ_ENABLE = 8'h01;
    localparam ADDR_IRQ_CLEAR = 8'h02;
    localparam ADDR_THRESH0 = 8'h04;
    localparam ADDR_THRESH1 = 8'h05;
    localparam ADDR_THRESH2 = 8'h06;
    localparam ADDR_THRESH3 = 8'h07;
    localparam ADDR_CONFIRM = 8'h08;
    localparam ADDR_SHIFT = 8'h09;
    localparam ADDR_LATENCY = 8'h0A;
    localparam ADDR_PEAK_TIMEOUT = 8'h0B;
    localparam ADDR_SOUND_SPEED = 8'h20;
    localparam ADDR_R_RANGE = 8'h21;
    localparam ADDR_R_BEARING = 8'h22;
    localparam ADDR_Q_ACCEL = 8'h23;
    localparam ADDR_Q_CLOCK = 8'h24;
    localparam ADDR_P0_POSITION = 8'h25;
    localparam ADDR_P0_VELOCITY = 8'h26;
    localparam ADDR_P0_OTHER = 8'h27;

    // FP32 RESET VALUES
    localparam FP_1500 = 32'h44BB8000;
    localparam FP_1 = 32'h3F800000;
    localparam FP_1E_4 = 32'h38D1B717;
    localparam FP_0_01 = 32'h3C23D70A;
    localparam FP_1E_12 = 32'h2B8CBCCC;
    localparam FP_1E4 = 32'h461C4000;

    // BEACON ADDRESS DECODE
    // Beacon k sits at 0x10 + 4k (north, east, down). The fourth address of each group is unused.
    wire beacon_hit = (addr[7:4] == 4'h1) && (addr[1:0] != 2'd3);
    wire [3:0] beacon_index = {1'b0, addr[3:2], 1'b0} + {2'b00, addr[3:2]} + {2'b00, addr[1:0]};
    integer    word;

    // REGISTER WRITES
    reg [3:0] irq_enable;
    reg       address_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_run <= 1'b0;
            filter_enable <= 1'b0;
            irq_enable <= 4'd0;
            thresh <= {4{20'hFFFFF}};
            confirm <= 8'd16;
            shift <= 4'd8;
            latency <= 16'd0;
            peak_timeout <= 16'd8960;
            beacon <= 384'd0;
            sound_speed <= FP_1500;
            r_range <= FP_1;
            r_bearing <= FP_1E_4;
            q_accel <= FP_0_01;
            q_clock <= FP_1E_12;
            p0_position <= FP_1E4;
            p0_velocity <= FP_1;
            p0_other <= FP_1E_4;
            address_error <= 1'b0;
        end else begin
            address_error <= 1'b0;
            if (write) begin
                case (addr)
                    ADDR_CTRL: begin
                        ctl_run <= wdata[0];
                        filter_enable <= wdata[1];
                    end
                    ADDR_IRQ_ENABLE: irq_enable <= wdata[3:0];
                    ADDR_IRQ_CLEAR: ;
                    ADDR_THRESH0: thresh[19:0] <= wdata[19:0];
                    ADDR_THRESH1: thresh[39:20] <= wdata[19:0];
                    ADDR_THRESH2: thresh[59:40] <= wdata[19:0];
                    ADDR_THRESH3: thresh[79:60] <= wdata[19:0];
                    ADDR_CONFIRM: confirm <= wdata[7:0];
                    ADDR_SHIFT: shift <= wdata[3:0];
                    ADDR_LATENCY: latency <= wdata[15:0];
                    ADDR_PEAK_TIMEOUT: peak_timeout <= wdata[15:0];
                    ADDR_SOUND_SPEED: sound_speed <= wdata;
                    ADDR_R_RANGE: r_range <= wdata;
                    ADDR_R_BEARING: r_bearing <= wdata;
                    ADDR_Q_ACCEL: q_accel <= wdata;
                    ADDR_Q_CLOCK: q_clock <= wdata;
                    ADDR_P0_POSITION: p0_position <= wdata;
                    ADDR_P0_VELOCITY: p0_velocity <= wdata;
                    ADDR_P0_OTHER: p0_other <= wdata;
                    default: begin
                        if (beacon_hit) begin
                            for (word = 0; word < 12; word = word + 1) begin
                                if (beacon_index == word[3:0])
                                    beacon[32*word +: 32] <= wdata;
                            end
                        end else begin
                            address_error <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

    // SOFT RESET PULSES
    // Each pulse is a register of its own, so the reset synchronizers never see a decoded glitch.
    wire ctrl_write = write && addr == ADDR_CTRL;
    reg [4:0] link_count;
    reg [4:0] dp_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_reset <= 1'b0;
            link_count <= 5'd0;
        end else if (ctrl_write && wdata[8]) begin
            link_reset <= 1'b1;
            link_count <= 5'd0;
        end else if (link_reset) begin
            link_count <= link_count + 5'd1;
            if (link_count == 5'd31) begin
                link_reset <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dp_reset <= 1'b0;
            dp_count <= 5'd0;
        end else if (ctrl_write && wdata[9]) begin
            dp_reset <= 1'b1;
            dp_count <= 5'd0;
        end else if (dp_reset) begin
            dp_count <= dp_count + 5'd1;
            if (dp_count == 5'd31) begin
                dp_reset <= 1'b0;
            end
        end
    end

    // STATUS COUNTERS
    wire [1:0] error_increment = rx_errors + {1'b0, address_error};
    wire [15:0] rpl_drop_count;
    wire [15:0] rx_error_count;
    wire [15:0] peak_timeout_count;
    wire [15:0] fix_count;
    wire [15:0] sweep_max;

    regs_counter u_rpl_drops (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment ({1'b0, rpl_drop}),
        .count     (rpl_drop_count)
    );

    regs_counter u_rx_errors (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment (error_increment),
        .count     (rx_error_count)
    );

    regs_counter u_peak_timeouts (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment ({1'b0, peak_timeout_event}),
        .count     (peak_timeout_count)
    );

    regs_counter u_fixes (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment ({1'b0, fix_sent}),
        .count     (fix_count)
    );

    regs_sweep_monitor u_sweep_monitor (
        .clk          (clk),
        .rst_n        (dp_rst_n),
        .smp_valid    (smp_valid),
        .smp_channel  (smp_channel),
        .res_valid    (res_valid),
        .ctl_sweeping (ctl_sweeping),
        .sweep_max    (sweep_max)
    );

    // EVENTS AND INTERRUPT
    // bit 0 fix sent, bit 1 replica dropped, bit 2 receive error, bit 3 peak timeout
    wire [3:0] new_events = {peak_timeout_event, error_increment != 2'd0, rpl_drop, fix_sent};
    wire [3:0] clear = (write && addr == ADDR_IRQ_CLEAR) ? wdata[3:0] : 4'd0;
    reg  [3:0] events;

    // A new event in the cycle of its clear wins, so none is lost.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events <= 4'd0;
            irq <= 1'b0;
        end else begin
            events <= (events & ~clear) | new_events;
            irq <= |(events & irq_enable);
        end
    end

    // STATUS PACKET FIELDS
    wire [7:0] flags = {4'd0, filter_ready, sync_valid, ~ctl_run & ~ctl_sweeping, ~ctl_busy};

    assign status = {flags,
                     rpl_drop_count,
                     rx_error_count,
                     peak_timeout_count,
                     7'd0, att_count,
                     4'd0, ctl_loaded,
                     fix_count,
                     sweep_max};

endmodule
