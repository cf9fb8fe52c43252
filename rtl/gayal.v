// Gayal-USBL chip top: pad ring, clocking, host link and the processing units.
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

    // PAD NETS
    wire       clk_core;
    wire       rst_n_core;
    wire       rx_clk_core;
    wire       rx_valid_core;
    wire [7:0] rx_data_core;
    wire       tx_clk_core;
    wire       tx_valid_core;
    wire [7:0] tx_data_core;
    wire       adc_sclk_core;
    wire       adc_cnv_core;
    wire       adc_cs_n_core;
    wire       adc_rst_n_core;
    wire [3:0] adc_data_core;
    wire       pps_core;
    wire       irq_core;
    wire       test_mode_core;
    wire       scan_en_core;
    wire [2:0] scan_in_core;
    wire [2:0] scan_out_core;

    // INPUT PADS
    // Every pad is kept, because the scan inputs have no reader until the chains are stitched.
    // A top input drives the pad's inout pin, which lint reports as an assignment to an input.
    /* verilator lint_off ASSIGNIN */
    (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
    (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
    (* keep *) sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(rx_clk_core));
    (* keep *) sg13g2_IOPadIn u_pad_rx_valid (.pad(rx_valid), .p2c(rx_valid_core));
    (* keep *) sg13g2_IOPadIn u_pad_rx_data0 (.pad(rx_data[0]), .p2c(rx_data_core[0]));
    (* keep *) sg13g2_IOPadIn u_pad_rx_data1 (.pad(rx_data[1]), .p2c(rx_data_core[1]));
    (* keep *) sg13g2_IOPadIn u_pad_rx_data2 (.pad(rx_data[2]), .p2c(rx_data_core[2]));
    (* keep *) sg13g2_IOPadIn u_pad_rx_data3 (.pad(rx_data[3]), .p2c(rx_data_core[3]));
    (* keep *) sg13g2_IOPadIn u_pad_rx_data4 (.pad(rx_data[4]), .p2c(rx_data_core[4]));
    (* keep *) sg13g2_IOPadIn u_pad_rx_data5 (.pad(rx_data[5]), .p2c(rx_data_core[5]));
    (* keep *) sg13g2_IOPadIn u_pad_rx_data6 (.pad(rx_data[6]), .p2c(rx_data_core[6]));
    (* keep *) sg13g2_IOPadIn u_pad_rx_data7 (.pad(rx_data[7]), .p2c(rx_data_core[7]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data0 (.pad(adc_data[0]), .p2c(adc_data_core[0]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data1 (.pad(adc_data[1]), .p2c(adc_data_core[1]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data2 (.pad(adc_data[2]), .p2c(adc_data_core[2]));
    (* keep *) sg13g2_IOPadIn u_pad_adc_data3 (.pad(adc_data[3]), .p2c(adc_data_core[3]));
    (* keep *) sg13g2_IOPadIn u_pad_pps (.pad(pps), .p2c(pps_core));
    (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
    (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
    /* verilator lint_on ASSIGNIN */

    // OUTPUT PADS
    (* keep *) sg13g2_IOPadOut16mA u_pad_tx_clk (.pad(tx_clk), .c2p(tx_clk_core));
    (* keep *) sg13g2_IOPadOut16mA u_pad_tx_valid (.pad(tx_valid), .c2p(tx_valid_core));
    (* keep *) sg13g2_IOPadOut16mA u_pad_tx_data0 (.pad(tx_data[0]), .c2p(tx_data_core[0]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_tx_data1 (.pad(tx_data[1]), .c2p(tx_data_core[1]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_tx_data2 (.pad(tx_data[2]), .c2p(tx_data_core[2]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_tx_data3 (.pad(tx_data[3]), .c2p(tx_data_core[3]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_tx_data4 (.pad(tx_data[4]), .c2p(tx_data_core[4]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_tx_data5 (.pad(tx_data[5]), .c2p(tx_data_core[5]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_tx_data6 (.pad(tx_data[6]), .c2p(tx_data_core[6]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_tx_data7 (.pad(tx_data[7]), .c2p(tx_data_core[7]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_adc_sclk (.pad(adc_sclk), .c2p(adc_sclk_core));
    (* keep *) sg13g2_IOPadOut16mA u_pad_adc_cnv (.pad(adc_cnv), .c2p(adc_cnv_core));
    (* keep *) sg13g2_IOPadOut16mA u_pad_adc_cs_n (.pad(adc_cs_n), .c2p(adc_cs_n_core));
    (* keep *) sg13g2_IOPadOut16mA u_pad_adc_rst_n (.pad(adc_rst_n), .c2p(adc_rst_n_core));
    (* keep *) sg13g2_IOPadOut4mA u_pad_irq (.pad(irq), .c2p(irq_core));
    (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
    (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
    (* keep *) sg13g2_IOPadOut4mA u_pad_scan_out2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));

    // SUPPLY PADS
    (* keep *) sg13g2_IOPadVdd u_pad_vdd0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd2 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd3 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd4 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd5 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd6 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd7 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss3 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss4 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss5 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss6 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss7 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss3 ();

    // CLOCKS AND RESETS
    wire core_rst_n;
    wire link_rst_n;
    wire dp_rst_n;
    wire rx_clock;
    wire rx_rst_n;
    wire tx_launch;
    wire detector_clk;
    wire bearing_clk;
    wire sequencer_clk;
    wire link_reset;
    wire dp_reset;
    wire detector_busy;
    wire bearing_busy;
    wire sequencer_busy;
    wire fix_valid;
    wire out_valid;

    clock_reset u_clock_reset (
        .clk            (clk_core),
        .rx_clk         (rx_clk_core),
        .rst_n          (rst_n_core),
        .test_mode      (test_mode_core),
        .scan_en        (scan_en_core),
        .link_reset     (link_reset),
        .dp_reset       (dp_reset),
        .detector_busy  (detector_busy),
        .bearing_busy   (bearing_busy),
        .sequencer_busy (sequencer_busy),
        .fix_valid      (fix_valid),
        .out_valid      (out_valid),
        .core_rst_n     (core_rst_n),
        .link_rst_n     (link_rst_n),
        .dp_rst_n       (dp_rst_n),
        .rx_clock       (rx_clock),
        .rx_rst_n       (rx_rst_n),
        .tx_clk         (tx_clk_core),
        .tx_launch      (tx_launch),
        .detector_clk   (detector_clk),
        .bearing_clk    (bearing_clk),
        .sequencer_clk  (sequencer_clk)
    );

    // TIME BASE
    wire [31:0]  tb_count;
    wire         sync_valid;
    wire [31:0]  sync_local;
    wire [31:0]  sync_host;
    wire [3:0]   tx_time_valid;
    wire [127:0] tx_time;
    wire         sync_write;
    wire [31:0]  sync_time;
    wire         tx_write;
    wire [1:0]   tx_code;
    wire [31:0]  tx_host_time;

    time_base u_time_base (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .pps           (pps_core),
        .sync_write    (sync_write),
        .sync_time     (sync_time),
        .tx_write      (tx_write),
        .tx_code       (tx_code),
        .tx_host_time  (tx_host_time),
        .tb_count      (tb_count),
        .sync_valid    (sync_valid),
        .sync_local    (sync_local),
        .sync_host     (sync_host),
        .tx_time_valid (tx_time_valid),
        .tx_time       (tx_time)
    );

    // ADC INTERFACE
    wire        frame_valid;
    wire [63:0] frame_data;
    wire [31:0] frame_stamp;

    adc_if u_adc_if (
        .clk         (clk_core),
        .rst_n       (dp_rst_n),
        .tb_count    (tb_count),
        .adc_sclk    (adc_sclk_core),
        .adc_cnv     (adc_cnv_core),
        .adc_cs_n    (adc_cs_n_core),
        .adc_rst_n   (adc_rst_n_core),
        .adc_data    (adc_data_core),
        .frame_valid (frame_valid),
        .frame_data  (frame_data),
        .frame_stamp (frame_stamp)
    );

    // FRONT END
    wire        smp_valid;
    wire [1:0]  smp_channel;
    wire [15:0] smp_i;
    wire [15:0] smp_q;
    wire [31:0] smp_stamp;

    front_end u_front_end (
        .clk         (clk_core),
        .rst_n       (dp_rst_n),
        .frame_valid (frame_valid),
        .frame_data  (frame_data),
        .frame_stamp (frame_stamp),
        .smp_valid   (smp_valid),
        .smp_channel (smp_channel),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .smp_stamp   (smp_stamp)
    );

    // CORRELATOR
    wire        rpl_valid;
    wire [1:0]  rpl_code;
    wire [7:0]  rpl_addr;
    wire [63:0] rpl_data;
    wire        ctl_run;
    wire        ctl_busy;
    wire        ctl_sweeping;
    wire [3:0]  ctl_loaded;
    wire        ctl_rpl_drop;
    wire        res_valid;
    wire [1:0]  res_code;
    wire [1:0]  res_channel;
    wire [2:0]  res_lane;
    wire [31:0] res_i;
    wire [31:0] res_q;

    // Chains are stitched in layout. In RTL each scan output comes straight from the correlator segment.
    corr u_corr (
        .clk          (clk_core),
        .rst_n        (dp_rst_n),
        .test_mode    (test_mode_core),
        .scan_en      (scan_en_core),
        .scan_in      (scan_in_core),
        .scan_out     (scan_out_core),
        .smp_valid    (smp_valid),
        .smp_channel  (smp_channel),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .rpl_valid    (rpl_valid),
        .rpl_code     (rpl_code),
        .rpl_addr     (rpl_addr),
        .rpl_data     (rpl_data),
        .ctl_run      (ctl_run),
        .ctl_busy     (ctl_busy),
        .ctl_sweeping (ctl_sweeping),
        .ctl_loaded   (ctl_loaded),
        .ctl_rpl_drop (ctl_rpl_drop),
        .res_valid    (res_valid),
        .res_code     (res_code),
        .res_channel  (res_channel),
        .res_lane     (res_lane),
        .res_i        (res_i),
        .res_q        (res_q)
    );

    // DETECTOR
    wire [79:0] thresh;
    wire [7:0]  confirm;
    wire [3:0]  shift;
    wire [15:0] latency;
    wire        peak_valid;
    wire [1:0]  peak_code;
    wire [2:0]  peak_lane;
    wire [31:0] peak_time;
    wire [19:0] peak_mag;
    wire [63:0] peak_i;
    wire [63:0] peak_q;

    detector u_detector (
        .clk           (detector_clk),
        .rst_n         (dp_rst_n),
        .res_valid     (res_valid),
        .res_code      (res_code),
        .res_channel   (res_channel),
        .res_lane      (res_lane),
        .res_i         (res_i),
        .res_q         (res_q),
        .ctl_loaded    (ctl_loaded),
        .smp_valid     (smp_valid),
        .smp_channel   (smp_channel),
        .smp_stamp     (smp_stamp),
        .thresh        (thresh),
        .confirm       (confirm),
        .shift         (shift),
        .latency       (latency),
        .peak_valid    (peak_valid),
        .peak_code     (peak_code),
        .peak_lane     (peak_lane),
        .peak_time     (peak_time),
        .peak_mag      (peak_mag),
        .peak_i        (peak_i),
        .peak_q        (peak_q),
        .detector_busy (detector_busy)
    );

    // BEARING UNIT
    wire [1:0]  fix_code;
    wire [2:0]  fix_lane;
    wire [31:0] fix_time;
    wire [19:0] fix_mag;
    wire [15:0] fix_u;
    wire [15:0] fix_v;

    bearing u_bearing (
        .clk          (bearing_clk),
        .rst_n        (dp_rst_n),
        .peak_valid   (peak_valid),
        .peak_code    (peak_code),
        .peak_lane    (peak_lane),
        .peak_time    (peak_time),
        .peak_mag     (peak_mag),
        .peak_i       (peak_i),
        .peak_q       (peak_q),
        .fix_valid    (fix_valid),
        .fix_code     (fix_code),
        .fix_lane     (fix_lane),
        .fix_time     (fix_time),
        .fix_mag      (fix_mag),
        .fix_u        (fix_u),
        .fix_v        (fix_v),
        .bearing_busy (bearing_busy)
    );

    // SEQUENCER
    wire [7:0]   att_addr;
    wire         att_read;
    wire [95:0]  att_rdata;
    wire         att_rvalid;
    wire [7:0]   att_wptr;
    wire [8:0]   att_count;
    wire         filter_enable;
    wire [31:0]  sound_speed;
    wire [31:0]  r_range;
    wire [31:0]  r_bearing;
    wire [31:0]  q_accel;
    wire [31:0]  q_clock;
    wire [31:0]  p0_position;
    wire [31:0]  p0_velocity;
    wire [31:0]  p0_other;
    wire [383:0] beacon;
    wire [15:0]  peak_timeout;
    wire         out_ready;
    wire [1:0]   out_code;
    wire [2:0]   out_lane;
    wire [31:0]  out_time_host;
    wire [19:0]  out_mag;
    wire [15:0]  out_u;
    wire [15:0]  out_v;
    wire [31:0]  out_north;
    wire [31:0]  out_east;
    wire [31:0]  out_down;
    wire [31:0]  out_range;
    wire [31:0]  out_bias;
    wire         peak_timeout_event;
    wire         filter_ready;

    // Fixes are counted when their last byte leaves the transmit link, so fix_event is left open.
    sequencer u_sequencer (
        .clk                (sequencer_clk),
        .rst_n              (dp_rst_n),
        .test_mode          (test_mode_core),
        .fix_valid          (fix_valid),
        .fix_code           (fix_code),
        .fix_lane           (fix_lane),
        .fix_time           (fix_time),
        .fix_mag            (fix_mag),
        .fix_u              (fix_u),
        .fix_v              (fix_v),
        .att_addr           (att_addr),
        .att_read           (att_read),
        .att_rdata          (att_rdata),
        .att_rvalid         (att_rvalid),
        .att_wptr           (att_wptr),
        .att_count          (att_count),
        .filter_enable      (filter_enable),
        .sound_speed        (sound_speed),
        .r_range            (r_range),
        .r_bearing          (r_bearing),
        .q_accel            (q_accel),
        .q_clock            (q_clock),
        .p0_position        (p0_position),
        .p0_velocity        (p0_velocity),
        .p0_other           (p0_other),
        .beacon             (beacon),
        .peak_timeout       (peak_timeout),
        .sync_valid         (sync_valid),
        .sync_local         (sync_local),
        .sync_host          (sync_host),
        .tb_count           (tb_count),
        .tx_time_valid      (tx_time_valid),
        .tx_time            (tx_time),
        .out_valid          (out_valid),
        .out_ready          (out_ready),
        .out_code           (out_code),
        .out_lane           (out_lane),
        .out_time_host      (out_time_host),
        .out_mag            (out_mag),
        .out_u              (out_u),
        .out_v              (out_v),
        .out_north          (out_north),
        .out_east           (out_east),
        .out_down           (out_down),
        .out_range          (out_range),
        .out_bias           (out_bias),
        .peak_timeout_event (peak_timeout_event),
        .filter_ready       (filter_ready),
        .fix_event          (),
        .busy               (sequencer_busy)
    );

    // ATTITUDE RING
    wire        att_write;
    wire [31:0] att_stamp;
    wire [63:0] att_q;

    attitude_ring u_attitude (
        .clk        (clk_core),
        .rst_n      (dp_rst_n),
        .wr_valid   (att_write),
        .wr_stamp   (att_stamp),
        .wr_q       (att_q),
        .att_addr   (att_addr),
        .att_read   (att_read),
        .att_rdata  (att_rdata),
        .att_rvalid (att_rvalid),
        .att_wptr   (att_wptr),
        .att_count  (att_count)
    );

    // HOST RECEIVE
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [31:0] reg_data;
    wire        status_request;
    wire [1:0]  rx_errors;

    host_rx u_host_rx (
        .rx_clock       (rx_clock),
        .rx_rst_n       (rx_rst_n),
        .clk            (clk_core),
        .rst_n          (link_rst_n),
        .rx_data        (rx_data_core),
        .rx_valid       (rx_valid_core),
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

    // HOST TRANSMIT
    wire [111:0] status;
    wire         fix_sent;

    host_tx u_host_tx (
        .clk            (clk_core),
        .rst_n          (dp_rst_n),
        .port_rst_n     (core_rst_n),
        .launch         (tx_launch),
        .status         (status),
        .status_request (status_request),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_code       (out_code),
        .out_lane       (out_lane),
        .out_time_host  (out_time_host),
        .out_mag        (out_mag),
        .out_u          (out_u),
        .out_v          (out_v),
        .out_north      (out_north),
        .out_east       (out_east),
        .out_down       (out_down),
        .out_range      (out_range),
        .out_bias       (out_bias),
        .tx_data        (tx_data_core),
        .tx_valid       (tx_valid_core),
        .fix_sent       (fix_sent)
    );

    // REGISTERS
    regs u_regs (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .dp_rst_n           (dp_rst_n),
        .write              (reg_write),
        .addr               (reg_addr),
        .wdata              (reg_data),
        .rx_errors          (rx_errors),
        .rpl_drop           (ctl_rpl_drop),
        .peak_timeout_event (peak_timeout_event),
        .fix_sent           (fix_sent),
        .smp_valid          (smp_valid),
        .smp_channel        (smp_channel),
        .res_valid          (res_valid),
        .ctl_busy           (ctl_busy),
        .ctl_sweeping       (ctl_sweeping),
        .ctl_loaded         (ctl_loaded),
        .att_count          (att_count),
        .filter_ready       (filter_ready),
        .sync_valid         (sync_valid),
        .ctl_run            (ctl_run),
        .filter_enable      (filter_enable),
        .link_reset         (link_reset),
        .dp_reset           (dp_reset),
        .irq                (irq_core),
        .thresh             (thresh),
        .confirm            (confirm),
        .shift              (shift),
        .latency            (latency),
        .peak_timeout       (peak_timeout),
        .beacon             (beacon),
        .sound_speed        (sound_speed),
        .r_range            (r_range),
        .r_bearing          (r_bearing),
        .q_accel            (q_accel),
        .q_clock            (q_clock),
        .p0_position        (p0_position),
        .p0_velocity        (p0_velocity),
        .p0_other           (p0_other),
        .status             (status)
    );

endmodule
