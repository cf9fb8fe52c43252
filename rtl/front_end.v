// Quarter-rate mixer and decimating low-pass filter for the four ADC channels.
module front_end (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        frame_valid,
    input  wire [63:0] frame_data,
    input  wire [31:0] frame_stamp,
    output reg         smp_valid,
    output reg  [1:0]  smp_channel,
    output reg  [15:0] smp_i,
    output reg  [15:0] smp_q,
    output reg  [31:0] smp_stamp
);

    // Only one of I and Q is nonzero in each mixed frame, so the history keeps one word per
    // channel and frame: 64 words for the 16 taps.
    reg [1023:0] history;
    reg [5:0]    ring_phase;    // 0 when the oldest word is on top
    reg [1:0]    frame_phase;   // m mod 4 of the next frame
    reg [1:0]    held_phase;    // m mod 4 of the frame waiting for insertion
    reg          pending;
    reg          inserting;
    reg [1:0]    insert_count;
    reg          mac_running;
    reg [2:0]    tail;          // drain, then channels 0 to 3
    reg [13:0]   coefficient;   // tap for the word on top
    reg [28:0]   product;
    reg          product_first;
    reg [247:0]  sums;          // eight 31-bit accumulators, one per stream

    // FILTER TAPS
    // The taps are symmetric, so tap k and tap 15 - k share an entry.
    function signed [13:0] tap;
        input [3:0] index;
        begin
            case (index)
                4'd0, 4'd15: tap = -14'sd104;
                4'd1, 4'd14: tap = -14'sd103;
                4'd2, 4'd13: tap = 14'sd14;
                4'd3, 4'd12: tap = 14'sd543;
                4'd4, 4'd11: tap = 14'sd1685;
                4'd5, 4'd10: tap = 14'sd3325;
                4'd6, 4'd9:  tap = 14'sd4985;
                default:     tap = 14'sd6039;
            endcase
        end
    endfunction

    // MIXER
    wire        insert_start = pending && !inserting && (ring_phase == 6'd0);
    wire        insert_now   = insert_start || inserting;
    wire [15:0] insert_raw   = frame_data[16 * insert_count +: 16];
    wire        negate       = (held_phase == 2'd1) || (held_phase == 2'd2);
    wire [15:0] negated      = (insert_raw == 16'h8000) ? 16'h7fff : -insert_raw;
    wire [15:0] insert_word  = negate ? negated : insert_raw;

    // HISTORY RING
    // The ring turns every cycle so that its registers need no enable. A frame replaces the
    // four oldest words as they pass the top, in channel order, and the phase stands still
    // meanwhile, so the oldest word is on top again when the phase reaches 0.
    wire [15:0] history_top = history[1023:1008];
    wire [15:0] history_in  = insert_now ? insert_word : history_top;

    // MULTIPLY
    // From phase 0 the top word runs from channel 0 of frame m - 15 to channel 3 of frame m,
    // so phase / 4 indexes the tap directly. The tap is looked up a cycle ahead.
    wire [5:0]         phase_next   = insert_now ? ring_phase : ring_phase + 6'd1;
    wire signed [15:0] sample_word  = history_top;
    wire signed [28:0] full_product = sample_word * $signed(coefficient);

    // ACCUMULATE
    // The eight accumulators also shift every cycle. The first pass of a filter run starts
    // from the rounding constant of the output shift, so stale contents never matter.
    // Each stream uses only the odd or only the even taps, whose magnitudes add to 16,798,
    // so the shifted sum always fits in 16 bits and needs no saturation.
    wire [30:0] sum_top    = sums[247:217];
    wire [15:0] quadrature = sums[123:108];  // accumulator 3, bits 30:15
    wire [30:0] sum_base   = product_first ? 31'd16384 : sum_top;
    wire [30:0] sum_next   = sum_base + {{2{product[28]}}, product};

    // SEQUENCE
    // frame_data is read up to 67 cycles after frame_valid. The ADC interface holds it until
    // the first bit of the next frame, 700 cycles after frame_valid.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_phase <= 6'd0;
            frame_phase <= 2'd0;
            held_phase <= 2'd0;
            pending <= 1'b0;
            inserting <= 1'b0;
            insert_count <= 2'd0;
            mac_running <= 1'b0;
            tail <= 3'd0;
        end else begin
            if (frame_valid) begin
                pending <= 1'b1;
                held_phase <= frame_phase;
                frame_phase <= frame_phase + 2'd1;
            end else if (insert_start) begin
                pending <= 1'b0;
            end

            if (insert_now) begin
                insert_count <= insert_count + 2'd1;
                inserting <= (insert_count != 2'd3);
                if (insert_count == 2'd3) begin
                    mac_running <= (held_phase == 2'd3);
                end
            end
            ring_phase <= phase_next;

            if (mac_running && (ring_phase == 6'd63)) begin
                mac_running <= 1'b0;
                tail <= 3'd1;
            end else if (tail == 3'd5) begin
                tail <= 3'd0;
            end else if (tail != 3'd0) begin
                tail <= tail + 3'd1;
            end
        end
    end

    // DATAPATH
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 1024'd0;
            coefficient <= 14'd0;
            product <= 29'd0;
            product_first <= 1'b0;
            sums <= 248'd0;
        end else begin
            history <= {history[1007:0], history_in};
            coefficient <= tap(phase_next[5:2]);
            product <= full_product;
            product_first <= (ring_phase[5:3] == 3'd0);
            sums <= {sums[216:0], sum_next};
        end
    end

    // OUTPUT TO THE CORRELATOR
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 1'b0;
            smp_channel <= 2'd0;
            smp_i <= 16'd0;
            smp_q <= 16'd0;
            smp_stamp <= 32'd0;
        end else begin
            smp_valid <= (tail >= 3'd2);
            smp_channel <= tail[1:0] - 2'd2;
            smp_i <= sum_top[30:15];
            smp_q <= quadrature;
            if (frame_valid) begin
                smp_stamp <= frame_stamp;
            end
        end
    end

endmodule
