// Serial ADC control and frame capture for the four hydrophone channels.
module adc_if (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] tb_count,
    output reg         adc_sclk,
    output reg         adc_cnv,
    output reg         adc_cs_n,
    output reg         adc_rst_n,
    input  wire [3:0]  adc_data,
    output reg         frame_valid,
    output wire [63:0] frame_data,
    output reg  [31:0] frame_stamp
);

    // FRAME TIMING
    // A frame is 40 periods of adc_sclk, each 28 core cycles long.
    localparam [4:0] TICK_LAST   = 5'd27;
    localparam [4:0] TICK_HIGH   = 5'd14;
    localparam [4:0] TICK_SAMPLE = 5'd7;
    localparam [5:0] SLOT_LAST   = 6'd39;
    localparam [5:0] SLOT_SELECT = 6'd10;  // adc_cs_n falls at frame cycle 280
    localparam [5:0] SLOT_FIRST  = 6'd11;  // first adc_sclk rise at frame cycle 308
    localparam [5:0] SLOT_FINAL  = 6'd26;  // last bit (adc_cs_n rises at frame cycle 756)

    localparam [1:0] PHASE_RESET = 2'd0;   // adc_rst_n held low
    localparam [1:0] PHASE_WAIT  = 2'd1;   // one empty frame before the first conversion
    localparam [1:0] PHASE_RUN   = 2'd2;

    reg  [4:0]  tick;
    reg  [5:0]  slot;
    reg  [1:0]  phase;
    reg  [15:0] shift0;
    reg  [15:0] shift1;
    reg  [15:0] shift2;
    reg  [15:0] shift3;

    // NEXT POSITION IN THE FRAME
    wire       tick_wrap = (tick == TICK_LAST);
    wire [4:0] tick_next = tick_wrap ? 5'd0 : tick + 5'd1;

    reg [5:0] slot_next;
    reg [1:0] phase_next;

    always @* begin
        slot_next = slot;
        phase_next = phase;
        if (tick_wrap) begin
            if (phase == PHASE_RESET) begin
                slot_next = 6'd0;
                phase_next = PHASE_WAIT;
            end else if (slot == SLOT_LAST) begin
                slot_next = 6'd0;
                phase_next = PHASE_RUN;
            end else begin
                slot_next = slot + 6'd1;
            end
        end
    end

    // Outputs are decoded from the next position so that every pin comes straight from a register.
    wire running_next = (phase_next == PHASE_RUN);
    wire select_next  = running_next && (slot_next >= SLOT_SELECT) && (slot_next <= SLOT_FINAL);
    wire bits_next    = running_next && (slot_next >= SLOT_FIRST) && (slot_next <= SLOT_FINAL);
    wire convert_next = running_next && (slot_next == 6'd0);
    wire sample       = bits_next && (tick_next == TICK_SAMPLE);
    wire stamp_load   = convert_next && (tick_next == 5'd0);

    // PIN AND FRAME REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick <= 5'd0;
            slot <= 6'd0;
            phase <= PHASE_RESET;
            adc_rst_n <= 1'b0;
            adc_cnv <= 1'b0;
            adc_cs_n <= 1'b1;
            adc_sclk <= 1'b0;
            frame_valid <= 1'b0;
            frame_stamp <= 32'd0;
        end else begin
            tick <= tick_next;
            slot <= slot_next;
            phase <= phase_next;
            adc_rst_n <= (phase_next != PHASE_RESET);
            adc_cnv <= convert_next;
            adc_cs_n <= !select_next;
            adc_sclk <= bits_next && (tick_next < TICK_HIGH);
            frame_valid <= sample && (slot_next == SLOT_FINAL);
            if (stamp_load) begin
                frame_stamp <= tb_count;
            end
        end
    end

    // DATA CAPTURE
    // adc_data is taken seven cycles after the adc_sclk rise that launched it, so the
    // constraints treat the input as a multicycle path of seven cycles into these registers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift0 <= 16'd0;
            shift1 <= 16'd0;
            shift2 <= 16'd0;
            shift3 <= 16'd0;
        end else if (sample) begin
            shift0 <= {shift0[14:0], adc_data[0]};
            shift1 <= {shift1[14:0], adc_data[1]};
            shift2 <= {shift2[14:0], adc_data[2]};
            shift3 <= {shift3[14:0], adc_data[3]};
        end
    end

    // The front end reads frame_data after frame_valid, so it must hold until the next frame's
    // first bit, 700 cycles later.
    assign frame_data = {shift3, shift2, shift1, shift0};

endmodule
