// Correlator bank: channel histories, replica sets and Doppler lanes.
module corr #(
    parameter LANES = 6
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire          scan_en,
    input  wire [2:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [2:0]    scan_out,
    input  wire          smp_valid,
    input  wire [1:0]    smp_channel,
    input  wire [15:0]   smp_i,
    input  wire [15:0]   smp_q,
    input  wire          rpl_valid,
    input  wire [1:0]    rpl_code,
    input  wire [7:0]    rpl_addr,
    input  wire [63:0]   rpl_data,
    input  wire          ctl_run,
    output reg           ctl_busy,
    output reg           ctl_sweeping,
    output reg  [3:0]    ctl_loaded,
    output reg           ctl_rpl_drop,
    output wire          res_valid,
    output wire [1:0]    res_code,
    output wire [1:0]    res_channel,
    output wire [2:0]    res_lane,
    output wire [31:0]   res_i,
    output wire [31:0]   res_q
);

    localparam GROUPS = (LANES + 1) / 2;    // lane pairs sharing one copy of the history word

    reg clearing;    // zero writes after reset

    // chains are stitched in layout
    assign scan_out = 3'b000;

    // RESET
    // The partition releases its own reset, so its rst_n port needs no
    // recovery budget across the boundary.
    wire reset_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (reset_n)
    );

    // INPUT REGISTERS
    reg         smp_valid_q;
    reg [1:0]   smp_channel_q;
    reg [31:0]  smp_word_q;
    reg         rpl_valid_q;
    reg [1:0]   rpl_code_q;
    reg [7:0]   rpl_addr_q;
    reg [63:0]  rpl_data_q;
    reg         run_q;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            smp_valid_q <= 1'b0;
            smp_channel_q <= 2'd0;
            smp_word_q <= 32'd0;
            rpl_valid_q <= 1'b0;
            rpl_code_q <= 2'd0;
            rpl_addr_q <= 8'd0;
            rpl_data_q <= 64'd0;
            run_q <= 1'b0;
        end else begin
            smp_valid_q <= smp_valid;
            smp_channel_q <= smp_channel;
            rpl_valid_q <= rpl_valid;
            rpl_code_q <= rpl_code;
            rpl_addr_q <= rpl_addr;
            run_q <= ctl_run;
            // data stays zero from reset to the end of the clear, which writes it into every SRAM word
            if (!clearing) begin
                smp_word_q <= {smp_i, smp_q};
                rpl_data_q <= rpl_data;
            end
        end
    end

    // PORT STATE SEEN BY THE INPUTS
    // A write is judged by ctl_busy and ctl_sweeping as they stood in its own cycle at the ports.
    reg busy_seen;
    reg sweeping_seen;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy_seen <= 1'b1;
            sweeping_seen <= 1'b0;
        end else begin
            busy_seen <= clearing;
            sweeping_seen <= ctl_sweeping;
        end
    end

    wire history_write = smp_valid_q & ~busy_seen;
    wire sample_done = history_write & (smp_channel_q == 2'd3);
    wire sweep_start = sample_done & run_q;
    wire replica_blocked = busy_seen | sweeping_seen;
    wire replica_write = rpl_valid_q & ~replica_blocked;
    wire replica_drop = rpl_valid_q & replica_blocked;

    // CLEAR AND HISTORY POINTER
    // The clear walks the history pointer once round all 256 words, so it ends at address 0 for the
    // first sample. ctl_busy is a copy of clearing that drives nothing but the port.
    reg [7:0] write_addr;    // address of the sample being written

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            clearing <= 1'b1;
            ctl_busy <= 1'b1;
            write_addr <= 8'd0;
        end else if (clearing) begin
            write_addr <= write_addr + 8'd1;
            if (write_addr == 8'd255) begin
                clearing <= 1'b0;
                ctl_busy <= 1'b0;
            end
        end else if (sample_done) begin
            write_addr <= write_addr + 8'd1;
        end
    end

    // REPLICA LOAD TRACKING
    // load_next holds the next word of an in-order load, or 0 when no load is under way.
    reg [7:0] load_next [0:3];
    integer code;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ctl_loaded <= 4'd0;
            for (code = 0; code < 4; code = code + 1)
                load_next[code] <= 8'd0;
        end else if (rpl_valid_q) begin
            for (code = 0; code < 4; code = code + 1) begin
                if (rpl_code_q == code[1:0]) begin
                    if (replica_write && rpl_addr_q == 8'd0) begin
                        ctl_loaded[code] <= 1'b0;
                        load_next[code] <= 8'd1;
                    end else if (replica_write && rpl_addr_q == load_next[code]) begin
                        ctl_loaded[code] <= (rpl_addr_q == 8'd253);
                        load_next[code] <= (rpl_addr_q == 8'd253) ? 8'd0 : rpl_addr_q + 8'd1;
                    end else begin
                        ctl_loaded[code] <= 1'b0;
                        load_next[code] <= 8'd0;
                    end
                end
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            ctl_rpl_drop <= 1'b0;
        else
            ctl_rpl_drop <= replica_drop;
    end

    // SWEEP SEQUENCER
    // Reads begin two cycles after the start, so that replica writes accepted in the start cycle and the
    // next one have reached their SRAM and their loaded bit.
    reg        start_wait;
    reg        start_read;
    reg        reading;
    reg [11:0] sweep_count;      // {code, channel, tap}
    reg [7:0]  history_addr;
    reg [3:0]  sweep_loaded;     // loaded bits the sweep's results are sent by
    wire       sweep_done;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            start_wait <= 1'b0;
            start_read <= 1'b0;
            reading <= 1'b0;
            sweep_count <= 12'd0;
            history_addr <= 8'd0;
            sweep_loaded <= 4'd0;
        end else begin
            start_wait <= sweep_start;
            start_read <= start_wait;
            if (start_wait)
                reading <= 1'b1;
            else if (sweep_count == 12'hFFF)
                reading <= 1'b0;
            if (reading)
                sweep_count <= sweep_count + 12'd1;
            if (sweep_start)
                history_addr <= write_addr + 8'd3;
            else if (reading)
                history_addr <= history_addr + 8'd1;
            if (start_read)
                sweep_loaded <= ctl_loaded;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            ctl_sweeping <= 1'b0;
        else if (sweep_start)
            ctl_sweeping <= 1'b1;
        else if (sweep_done)
            ctl_sweeping <= 1'b0;
    end

    wire [1:0] read_code = sweep_count[11:10];
    wire [1:0] read_channel = sweep_count[9:8];
    wire [7:0] read_tap = sweep_count[7:0];

    // HISTORY SRAMS
    wire [7:0]  history_port_addr = (clearing | history_write) ? write_addr : history_addr;
    wire [3:0]  history_write_sel;
    wire [3:0]  history_enable;
    wire [31:0] history_rdata0;
    wire [31:0] history_rdata1;
    wire [31:0] history_rdata2;
    wire [31:0] history_rdata3;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_history_control
            assign history_write_sel[bank] = clearing | (history_write & (smp_channel_q == bank));
            assign history_enable[bank] = history_write_sel[bank] | (reading & (read_channel == bank));
        end
    endgenerate

    sram_256x32 u_history0 (
        .clk    (clk),
        .enable (history_enable[0]),
        .write  (history_write_sel[0]),
        .addr   (history_port_addr),
        .wdata  (smp_word_q),
        .rdata  (history_rdata0)
    );

    sram_256x32 u_history1 (
        .clk    (clk),
        .enable (history_enable[1]),
        .write  (history_write_sel[1]),
        .addr   (history_port_addr),
        .wdata  (smp_word_q),
        .rdata  (history_rdata1)
    );

    sram_256x32 u_history2 (
        .clk    (clk),
        .enable (history_enable[2]),
        .write  (history_write_sel[2]),
        .addr   (history_port_addr),
        .wdata  (smp_word_q),
        .rdata  (history_rdata2)
    );

    sram_256x32 u_history3 (
        .clk    (clk),
        .enable (history_enable[3]),
        .write  (history_write_sel[3]),
        .addr   (history_port_addr),
        .wdata  (smp_word_q),
        .rdata  (history_rdata3)
    );

    // REPLICA SRAMS
    wire [7:0]  replica_port_addr = clearing ? write_addr : (replica_write ? rpl_addr_q : read_tap);
    wire [3:0]  replica_write_sel;
    wire [3:0]  replica_enable;
    wire [63:0] replica_rdata0;
    wire [63:0] replica_rdata1;
    wire [63:0] replica_rdata2;
    wire [63:0] replica_rdata3;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_replica_control
            assign replica_write_sel[bank] = clearing | (replica_write & (rpl_code_q == bank));
            assign replica_enable[bank] = replica_write_sel[bank] | (reading & (read_code == bank));
        end
    endgenerate

    sram_256x64 u_replica0 (
        .clk    (clk),
        .enable (replica_enable[0]),
        .write  (replica_write_sel[0]),
        .addr   (replica_port_addr),
        .wdata  (rpl_data_q),
        .rdata  (replica_rdata0)
    );

    sram_256x64 u_replica1 (
        .clk    (clk),
        .enable (replica_enable[1]),
        .write  (replica_write_sel[1]),
        .addr   (replica_port_addr),
        .wdata  (rpl_data_q),
        .rdata  (replica_rdata1)
    );

    sram_256x64 u_replica2 (
        .clk    (clk),
        .enable (replica_enable[2]),
        .write  (replica_write_sel[2]),
        .addr   (replica_port_addr),
        .wdata  (rpl_data_q),
        .rdata  (replica_rdata2)
    );

    sram_256x64 u_replica3 (
        .clk    (clk),
        .enable (replica_enable[3]),
        .write  (replica_write_sel[3]),
        .addr   (replica_port_addr),
        .wdata  (rpl_data_q),
        .rdata  (replica_rdata3)
    );

    // TAP TAGS
    // Stage 1 holds the read registers, stage 2 the selected words, stage 3 the products, stage 4 the
    // accumulators and stage 5 the transfer to the holding registers.
    reg       blank1;
    reg       blank2;
    reg [1:0] code1;
    reg [1:0] code2;
    reg [1:0] code3;
    reg [1:0] code4;
    reg [1:0] code5;
    reg [1:0] channel1;
    reg [1:0] channel2;
    reg [1:0] channel3;
    reg [1:0] channel4;
    reg [1:0] channel5;
    reg       first1;
    reg       first2;
    reg       first3;
    reg       last1;
    reg       last2;
    reg       last3;
    reg       last4;
    reg       last5;
    reg       sweep_last1;
    reg       sweep_last2;
    reg       sweep_last3;
    reg       sweep_last4;
    reg       sweep_last5;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            blank1 <= 1'b1;
            blank2 <= 1'b1;
            code1 <= 2'd0;
            code2 <= 2'd0;
            code3 <= 2'd0;
            code4 <= 2'd0;
            code5 <= 2'd0;
            channel1 <= 2'd0;
            channel2 <= 2'd0;
            channel3 <= 2'd0;
            channel4 <= 2'd0;
            channel5 <= 2'd0;
            first1 <= 1'b0;
            first2 <= 1'b0;
            first3 <= 1'b0;
            last1 <= 1'b0;
            last2 <= 1'b0;
            last3 <= 1'b0;
            last4 <= 1'b0;
            last5 <= 1'b0;
            sweep_last1 <= 1'b0;
            sweep_last2 <= 1'b0;
            sweep_last3 <= 1'b0;
            sweep_last4 <= 1'b0;
            sweep_last5 <= 1'b0;
        end else begin
            // idle cycles and taps 254 and 255 multiply by a zero replica
            blank1 <= ~reading | (read_tap[7:1] == 7'h7F);
            blank2 <= blank1;
            code1 <= read_code;
            code2 <= code1;
            code3 <= code2;
            code4 <= code3;
            code5 <= code4;
            channel1 <= read_channel;
            channel2 <= channel1;
            channel3 <= channel2;
            channel4 <= channel3;
            channel5 <= channel4;
            first1 <= reading & (read_tap == 8'd0);
            first2 <= first1;
            first3 <= first2;
            last1 <= reading & (read_tap == 8'd255);
            last2 <= last1;
            last3 <= last2;
            last4 <= last3;
            last5 <= last4;
            sweep_last1 <= reading & (sweep_count == 12'hFFF);
            sweep_last2 <= sweep_last1;
            sweep_last3 <= sweep_last2;
            sweep_last4 <= sweep_last3;
            sweep_last5 <= sweep_last4;
        end
    end

    // READ REGISTERS
    // SRAM read data goes straight into these registers because the macro's clock-to-output leaves no time
    // for logic in front of them.
    reg [31:0] history_read [0:3];
    reg [63:0] replica_read [0:3];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            history_read[0] <= 32'd0;
            history_read[1] <= 32'd0;
            history_read[2] <= 32'd0;
            history_read[3] <= 32'd0;
            replica_read[0] <= 64'd0;
            replica_read[1] <= 64'd0;
            replica_read[2] <= 64'd0;
            replica_read[3] <= 64'd0;
        end else begin
            history_read[0] <= history_rdata0;
            history_read[1] <= history_rdata1;
            history_read[2] <= history_rdata2;
            history_read[3] <= history_rdata3;
            replica_read[0] <= replica_rdata0;
            replica_read[1] <= replica_rdata1;
            replica_read[2] <= replica_rdata2;
            replica_read[3] <= replica_rdata3;
        end
    end

    // SELECTED WORDS
    // The history word feeds every lane, so each lane pair gets its own copy of the register. The selected
    // replica byte of a lane is registered inside the lane.
    reg [31:0] history_word [0:GROUPS-1];
    integer group;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (group = 0; group < GROUPS; group = group + 1)
                history_word[group] <= 32'd0;
        end else begin
            for (group = 0; group < GROUPS; group = group + 1)
                history_word[group] <= history_read[channel2];
        end
    end

    wire [8*LANES-1:0] replica_pick = blank2 ? {8*LANES{1'b0}} : replica_read[code2][8*LANES-1:0];

    // DOPPLER LANES
    wire [32*LANES-1:0] acc_i;
    wire [32*LANES-1:0] acc_q;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            corr_lane u_lane (
                .clk    (clk),
                .rst_n  (reset_n),
                .tap    (replica_pick[8*lane +: 8]),
                .sample (history_word[lane/2]),
                .first  (first3),
                .acc_i  (acc_i[32*lane +: 32]),
                .acc_q  (acc_q[32*lane +: 32])
            );
        end
    endgenerate

    // RESULT READOUT
    corr_readout #(
        .LANES (LANES)
    ) u_readout (
        .clk         (clk),
        .rst_n       (reset_n),
        .load        (last5),
        .send        (sweep_loaded[code5]),
        .sweep_last  (sweep_last5),
        .code        (code5),
        .channel     (channel5),
        .acc_i       (acc_i),
        .acc_q       (acc_q),
        .res_valid   (res_valid),
        .res_code    (res_code),
        .res_channel (res_channel),
        .res_lane    (res_lane),
        .res_i       (res_i),
        .res_q       (res_q),
        .res_last    (sweep_done)
    );

endmodule
