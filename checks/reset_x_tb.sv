// Four-state run of the chip from power-up: no control output may be unknown after reset.
`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CLK_NS = 7.142;
    localparam real RX_CLK_NS = 20.0;
    localparam real RESET_NS = 200.0;       // twice the chip reset's minimum length
    localparam int  RUN_CYCLES = 16000;     // four ADC frames, a baseband sample and most of a sweep

    // CLOCKS
    logic clk = 1'b0;
    logic rx_clk = 1'b0;

    always #(CLK_NS / 2.0) clk = ~clk;
    always #(RX_CLK_NS / 2.0) rx_clk = ~rx_clk;

    // PINS
    logic       rst_n = 1'b0;
    logic       rx_valid = 1'b0;
    logic [7:0] rx_data = 8'd0;
    logic [3:0] adc_data = 4'd0;
    logic       pps = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic [2:0] scan_in = 3'd0;
    wire        tx_clk;
    wire        tx_valid;
    wire  [7:0] tx_data;
    wire        adc_sclk;
    wire        adc_cnv;
    wire        adc_cs_n;
    wire        adc_rst_n;
    wire        irq;
    wire  [2:0] scan_out;

    gayal dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rx_clk    (rx_clk),
        .rx_valid  (rx_valid),
        .rx_data   (rx_data),
        .tx_clk    (tx_clk),
        .tx_valid  (tx_valid),
        .tx_data   (tx_data),
        .adc_sclk  (adc_sclk),
        .adc_cnv   (adc_cnv),
        .adc_cs_n  (adc_cs_n),
        .adc_rst_n (adc_rst_n),
        .adc_data  (adc_data),
        .pps       (pps),
        .irq       (irq),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ADC DATA
    // A free-running LFSR on the ADC lines keeps the front end busy with known values.
    logic [15:0] lfsr = 16'hACE1;

    always @(negedge clk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        adc_data <= lfsr[3:0];
    end

    // HOST PACKETS
    // Bytes change on the falling edge of rx_clk, halfway between two captures.
    task automatic send_packet(input logic [7:0] bytes [], input int count);
        logic [7:0] sum;
        sum = 8'd0;
        for (int index = 0; index <= count; index++) begin
            @(negedge rx_clk);
            rx_valid = 1'b1;
            if (index < count) begin
                rx_data = bytes[index];
                sum = sum + bytes[index];
            end else begin
                rx_data = 8'd0 - sum;
            end
        end
        @(negedge rx_clk);
        rx_valid = 1'b0;
        rx_data = 8'd0;
        repeat (2) @(negedge rx_clk);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] value);
        logic [7:0] bytes [];
        bytes = new[6];
        bytes = '{8'h03, address, value[31:24], value[23:16], value[15:8], value[7:0]};
        send_packet(bytes, 6);
    endtask

    task automatic request_status();
        logic [7:0] bytes [];
        bytes = new[1];
        bytes = '{8'h06};
        send_packet(bytes, 1);
    endtask

    // SEQUENCE
    int checked = 0;
    int tx_bytes = 0;
    int unknown = 0;
    logic checking = 1'b0;

    initial begin
        #(RESET_NS);
        rst_n = 1'b1;
        checking = 1'b1;
        repeat (8) @(posedge rx_clk);
        write_register(8'h01, 32'h0000_000F);    // IRQ_ENABLE, every event
        write_register(8'h00, 32'h0000_0001);    // CTRL.run
        request_status();
        #(1000.0);
        pps = 1'b1;
        #(2000.0);
        pps = 1'b0;
    end

    // CHECK
    // Outputs are sampled just before each rising clk edge, once the reset has been released.
    wire [9:0] controls = {tx_valid, tx_clk, irq, adc_sclk, adc_cnv, adc_cs_n, adc_rst_n, scan_out};
    localparam string NAMES [10] = '{"tx_valid", "tx_clk", "irq", "adc_sclk", "adc_cnv", "adc_cs_n",
                                    "adc_rst_n", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

    always @(negedge clk) begin
        if (checking) begin
            checked++;
            for (int bit_index = 0; bit_index < 10; bit_index++) begin
                if ($isunknown(controls[9 - bit_index])) begin
                    if (unknown < 10) begin
                        $display("unknown %s at %0t, cycle %0d after reset", NAMES[bit_index], $time, checked);
                    end
                    unknown++;
                end
            end
        end
    end

    always @(posedge tx_clk) begin
        if (tx_valid === 1'b1) begin
            tx_bytes++;
        end
    end

    always @(posedge clk) begin
        if (checked == RUN_CYCLES) begin
            if (unknown == 0) begin
                $display("PASS reset unknowns: %0d cycles after reset, no control output unknown, %0d bytes sent",
                         checked, tx_bytes);
            end else begin
                $display("FAIL reset unknowns: %0d unknown samples of control outputs in %0d cycles", unknown, checked);
                $error("a control output is unknown after reset");
            end
            $finish;
        end
    end

endmodule
