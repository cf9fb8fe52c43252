// Stand-in chip whose interrupt register has no reset, so irq stays unknown.
module gayal (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       rx_clk,
    input  wire       rx_valid,
    input  wire [7:0] rx_data,
    output wire       tx_clk,
    output wire       tx_valid,
    output wire [7:0] tx_data,
    output wire       adc_sclk,
    output wire       adc_cnv,
    output wire       adc_cs_n,
    output wire       adc_rst_n,
    input  wire [3:0] adc_data,
    input  wire       pps,
    output wire       irq,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [2:0] scan_in,
    output wire [2:0] scan_out
);

    reg divider;
    reg pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider <= 1'b0;
        end else begin
            divider <= ~divider;
        end
    end

    always @(posedge clk) begin
        pending <= pending | (rx_valid & rx_data[0]);
    end

    assign tx_clk = divider;
    assign tx_valid = 1'b0;
    assign tx_data = 8'd0;
    assign adc_sclk = 1'b0;
    assign adc_cnv = 1'b0;
    assign adc_cs_n = 1'b1;
    assign adc_rst_n = rst_n;
    assign irq = pending;
    assign scan_out = 3'd0;

    wire unused = &{1'b0, rx_clk, adc_data, pps, test_mode, scan_en, scan_in};

endmodule
