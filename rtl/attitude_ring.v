// Ring of 256 time-stamped attitude entries in two 256x48 SRAMs.
module attitude_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        wr_valid,
    input  wire [31:0] wr_stamp,
    input  wire [63:0] wr_q,
    input  wire [7:0]  att_addr,
    input  wire        att_read,
    output reg  [95:0] att_rdata,
    output reg         att_rvalid,
    output reg  [7:0]  att_wptr,
    output reg  [8:0]  att_count
);

    // ACCESS ARBITRATION
    // A write goes first. A read that meets it is held and served in the next free cycle.
    reg       read_pending;
    reg [7:0] read_hold;
    reg       read_done;

    wire       read_wanted = att_read | read_pending;
    wire       do_read = read_wanted & ~wr_valid;
    wire [7:0] read_addr = att_read ? att_addr : read_hold;
    wire [7:0] ram_addr = wr_valid ? att_wptr : read_addr;
    wire       ram_enable = wr_valid | read_wanted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_hold <= 8'd0;
            read_done <= 1'b0;
            att_rvalid <= 1'b0;
        end else begin
            read_pending <= read_wanted & wr_valid;
            read_hold <= read_addr;
            read_done <= do_read;
            att_rvalid <= read_done;
        end
    end

    // WRITE POINTER AND COUNT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            att_wptr <= 8'd0;
            att_count <= 9'd0;
        end else if (wr_valid) begin
            att_wptr <= att_wptr + 8'd1;
            if (att_count != 9'd256) begin
                att_count <= att_count + 9'd1;
            end
        end
    end

    // SRAMS
    // Entry layout: ram_a holds {stamp, q0}, ram_b holds {q1, q2, q3}.
    wire [47:0] rdata_a;
    wire [47:0] rdata_b;

    sram_256x48 u_ram_a (
        .clk    (clk),
        .enable (ram_enable),
        .write  (wr_valid),
        .addr   (ram_addr),
        .wdata  ({wr_stamp, wr_q[63:48]}),
        .rdata  (rdata_a)
    );

    sram_256x48 u_ram_b (
        .clk    (clk),
        .enable (ram_enable),
        .write  (wr_valid),
        .addr   (ram_addr),
        .wdata  (wr_q[47:0]),
        .rdata  (rdata_b)
    );

    // READ REGISTER
    // The SRAM output goes straight into this register, placed in front of the macro pins,
    // so the read data reaches att_rdata two cycles after the read, three after a conflict.
    always @(posedge clk) begin
        if (read_done) begin
            att_rdata <= {rdata_a, rdata_b};
        end
    end

endmodule
