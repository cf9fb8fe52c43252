# PAD ORDER
# Pins count counterclockwise from pin 1 (CLK), the westernmost pad of the south side. Each side lists
# its pads in pin order, as instance, signal and kit cell.

set pad_order(south) {
    u_pad_clk        clk           sg13g2_IOPadIn
    u_pad_vss0       VSS           sg13g2_IOPadVss
    u_pad_vdd0       VDD           sg13g2_IOPadVdd
    u_pad_test_mode  test_mode     sg13g2_IOPadIn
    u_pad_scan_en    scan_en       sg13g2_IOPadIn
    u_pad_scan_in0   scan_in[0]    sg13g2_IOPadIn
    u_pad_scan_in1   scan_in[1]    sg13g2_IOPadIn
    u_pad_scan_in2   scan_in[2]    sg13g2_IOPadIn
    u_pad_iovdd0     IOVDD         sg13g2_IOPadIOVdd
    u_pad_iovss0     IOVSS         sg13g2_IOPadIOVss
    u_pad_rst_n      rst_n         sg13g2_IOPadIn
    u_pad_pps        pps           sg13g2_IOPadIn
    u_pad_scan_out0  scan_out[0]   sg13g2_IOPadOut4mA
    u_pad_scan_out1  scan_out[1]   sg13g2_IOPadOut4mA
    u_pad_scan_out2  scan_out[2]   sg13g2_IOPadOut4mA
    u_pad_irq        irq           sg13g2_IOPadOut4mA
}

set pad_order(east) {
    u_pad_vss1       VSS           sg13g2_IOPadVss
    u_pad_vdd1       VDD           sg13g2_IOPadVdd
    u_pad_rx_data0   rx_data[0]    sg13g2_IOPadIn
    u_pad_rx_data1   rx_data[1]    sg13g2_IOPadIn
    u_pad_rx_data2   rx_data[2]    sg13g2_IOPadIn
    u_pad_rx_data3   rx_data[3]    sg13g2_IOPadIn
    u_pad_rx_valid   rx_valid      sg13g2_IOPadIn
    u_pad_rx_clk     rx_clk        sg13g2_IOPadIn
    u_pad_rx_data4   rx_data[4]    sg13g2_IOPadIn
    u_pad_rx_data5   rx_data[5]    sg13g2_IOPadIn
    u_pad_rx_data6   rx_data[6]    sg13g2_IOPadIn
    u_pad_rx_data7   rx_data[7]    sg13g2_IOPadIn
    u_pad_iovdd1     IOVDD         sg13g2_IOPadIOVdd
    u_pad_iovss1     IOVSS         sg13g2_IOPadIOVss
    u_pad_vdd2       VDD           sg13g2_IOPadVdd
    u_pad_vss2       VSS           sg13g2_IOPadVss
}

set pad_order(north) {
    u_pad_vss3       VSS           sg13g2_IOPadVss
    u_pad_vdd3       VDD           sg13g2_IOPadVdd
    u_pad_iovdd2     IOVDD         sg13g2_IOPadIOVdd
    u_pad_tx_data7   tx_data[7]    sg13g2_IOPadOut16mA
    u_pad_tx_data6   tx_data[6]    sg13g2_IOPadOut16mA
    u_pad_tx_data5   tx_data[5]    sg13g2_IOPadOut16mA
    u_pad_tx_data4   tx_data[4]    sg13g2_IOPadOut16mA
    u_pad_tx_valid   tx_valid      sg13g2_IOPadOut16mA
    u_pad_tx_clk     tx_clk        sg13g2_IOPadOut16mA
    u_pad_tx_data3   tx_data[3]    sg13g2_IOPadOut16mA
    u_pad_tx_data2   tx_data[2]    sg13g2_IOPadOut16mA
    u_pad_tx_data1   tx_data[1]    sg13g2_IOPadOut16mA
    u_pad_tx_data0   tx_data[0]    sg13g2_IOPadOut16mA
    u_pad_iovss2     IOVSS         sg13g2_IOPadIOVss
    u_pad_vdd4       VDD           sg13g2_IOPadVdd
    u_pad_vss4       VSS           sg13g2_IOPadVss
}

set pad_order(west) {
    u_pad_adc_data3  adc_data[3]   sg13g2_IOPadIn
    u_pad_adc_data2  adc_data[2]   sg13g2_IOPadIn
    u_pad_adc_data1  adc_data[1]   sg13g2_IOPadIn
    u_pad_adc_data0  adc_data[0]   sg13g2_IOPadIn
    u_pad_adc_sclk   adc_sclk      sg13g2_IOPadOut16mA
    u_pad_adc_cnv    adc_cnv       sg13g2_IOPadOut16mA
    u_pad_adc_cs_n   adc_cs_n      sg13g2_IOPadOut16mA
    u_pad_adc_rst_n  adc_rst_n     sg13g2_IOPadOut16mA
    u_pad_iovdd3     IOVDD         sg13g2_IOPadIOVdd
    u_pad_iovss3     IOVSS         sg13g2_IOPadIOVss
    u_pad_vdd5       VDD           sg13g2_IOPadVdd
    u_pad_vss5       VSS           sg13g2_IOPadVss
    u_pad_vdd6       VDD           sg13g2_IOPadVdd
    u_pad_vss6       VSS           sg13g2_IOPadVss
    u_pad_vdd7       VDD           sg13g2_IOPadVdd
    u_pad_vss7       VSS           sg13g2_IOPadVss
}
