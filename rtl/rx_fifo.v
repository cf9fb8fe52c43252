// Asynchronous 16-word receive FIFO with Gray-coded pointers, written on rx_clk and read on core_clk.
module rx_fifo (
    input  wire       write_clk,
    input  wire       write_rst_n,
    input  wire       write,
    input  wire [9:0] wdata,
    input  wire       read_clk,
    input  wire       read_rst_n,
    output reg        out_valid,
    output reg  [9:0] out_data
);

    // STORAGE
    reg [9:0] store [0:15];

    // POINTERS
    reg  [4:0] write_bin;
    reg  [4:0] write_gray;
    reg  [4:0] read_bin;
    reg  [4:0] read_gray;
    wire [4:0] read_gray_sync;
    wire [4:0] write_gray_sync;

    // WRITE SIDE
    wire [4:0] write_bin_next = write_bin + 5'd1;

    // Full when the write pointer leads by 16: top two Gray bits differ, the rest agree.
    wire full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
    wire push = write & ~full;

    always @(posedge write_clk) begin
        if (push) begin
            store[write_bin[3:0]] <= wdata;
        end
    end

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_bin <= 5'd0;
            write_gray <= 5'd0;
        end else if (push) begin
            write_bin <= write_bin_next;
            write_gray <= write_bin_next ^ (write_bin_next >> 1);
        end
    end

    sync_2ff u_read_sync0 (.clk(write_clk), .rst_n(write_rst_n), .d(read_gray[0]), .q(read_gray_sync[0]));
    sync_2ff u_read_sync1 (.clk(write_clk), .rst_n(write_rst_n), .d(read_gray[1]), .q(read_gray_sync[1]));
    sync_2ff u_read_sync2 (.clk(write_clk), .rst_n(write_rst_n), .d(read_gray[2]), .q(read_gray_sync[2]));
    sync_2ff u_read_sync3 (.clk(write_clk), .rst_n(write_rst_n), .d(read_gray[3]), .q(read_gray_sync[3]));
    sync_2ff u_read_sync4 (.clk(write_clk), .rst_n(write_rst_n), .d(read_gray[4]), .q(read_gray_sync[4]));

    // READ SIDE
    wire [4:0] read_bin_next = read_bin + 5'd1;

    wire empty = (read_gray == write_gray_sync);

    sync_2ff u_write_sync0 (.clk(read_clk), .rst_n(read_rst_n), .d(write_gray[0]), .q(write_gray_sync[0]));
    sync_2ff u_write_sync1 (.clk(read_clk), .rst_n(read_rst_n), .d(write_gray[1]), .q(write_gray_sync[1]));
    sync_2ff u_write_sync2 (.clk(read_clk), .rst_n(read_rst_n), .d(write_gray[2]), .q(write_gray_sync[2]));
    sync_2ff u_write_sync3 (.clk(read_clk), .rst_n(read_rst_n), .d(write_gray[3]), .q(write_gray_sync[3]));
    sync_2ff u_write_sync4 (.clk(read_clk), .rst_n(read_rst_n), .d(write_gray[4]), .q(write_gray_sync[4]));

    // The reader never stalls, so every word is delivered in the cycle after it is seen.
    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_bin <= 5'd0;
            read_gray <= 5'd0;
            out_valid <= 1'b0;
            out_data <= 10'd0;
        end else if (!empty) begin
            read_bin <= read_bin_next;
            read_gray <= read_bin_next ^ (read_bin_next >> 1);
            out_valid <= 1'b1;
            out_data <= store[read_bin[3:0]];
        end else begin
            out_valid <= 1'b0;
        end
    end

endmodule
