// Host receive link: pad capture on rx_clk, asynchronous FIFO and packet parser.
module host_rx (
    input  wire        rx_clock,
    input  wire        rx_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  rx_data,
    input  wire        rx_valid,
    input  wire [31:0] tb_count,
    output wire        att_write,
    output wire [31:0] att_stamp,
    output wire [63:0] att_q,
    output wire        sync_write,
    output wire [31:0] sync_time,
    output wire        reg_write,
    output wire [7:0]  reg_addr,
    output wire [31:0] reg_data,
    output wire        rpl_valid,
    output wire [1:0]  rpl_code,
    output wire [7:0]  rpl_addr,
    output wire [63:0] rpl_data,
    output wire        tx_write,
    output wire [1:0]  tx_code,
    output wire [31:0] tx_host_time,
    output wire        status_request,
    output wire [1:0]  rx_errors
);

    // CAPTURE
    wire       valid_q;
    wire       write;
    wire [9:0] wdata;

    rx_capture u_capture (
        .clk      (rx_clock),
        .rx_data  (rx_data),
        .rx_valid (rx_valid),
        .valid_q  (valid_q),
        .write    (write),
        .wdata    (wdata)
    );

    // FIFO
    wire       word_valid;
    wire [9:0] word;

    rx_fifo u_fifo (
        .write_clk   (rx_clock),
        .write_rst_n (rx_rst_n),
        .write       (write),
        .wdata       (wdata),
        .read_clk    (clk),
        .read_rst_n  (rst_n),
        .out_valid   (word_valid),
        .out_data    (word)
    );

    // ATTITUDE STROBE
    // The captured rx_valid level is synchronized on its own, ahead of the FIFO, to keep the stamp close to the pad.
    wire strobe;

    sync_2ff u_strobe_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (valid_q),
        .q     (strobe)
    );

    // PARSER
    rx_parser u_parser (
        .clk            (clk),
        .rst_n          (rst_n),
        .word_valid     (word_valid),
        .word           (word),
        .strobe         (strobe),
        .tb_count       (tb_count),
        .att_write      (att_write),
        .att_stamp      (att_stamp),
        .att_q          (att_q),
        .sync_write     (sync_write),
        .sync_time      (sync_time),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_data       (reg_data),
        .rpl_valid      (rpl_valid),
        .rpl_code       (rpl_code),
        .rpl_addr       (rpl_addr),
        .rpl_data       (rpl_data),
        .tx_write       (tx_write),
        .tx_code        (tx_code),
        .tx_host_time   (tx_host_time),
        .status_request (status_request),
        .rx_errors      (rx_errors)
    );

endmodule
