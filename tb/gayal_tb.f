--timescale 1ns/1ps
+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/adc_if.v
rtl/attitude_ring.v
rtl/bearing.v
rtl/clock_gate.v
rtl/clock_mux.v
rtl/clock_reset.v
rtl/corr.v
rtl/corr_lane.v
rtl/corr_readout.v
rtl/detector.v
rtl/detector_interp.v
rtl/front_end.v
rtl/gayal.v
rtl/host_rx.v
rtl/host_tx.v
rtl/regs.v
rtl/regs_counter.v
rtl/regs_sweep_monitor.v
rtl/reset_sync.v
rtl/rx_capture.v
rtl/rx_fifo.v
rtl/rx_parser.v
rtl/seq_engine.v
rtl/seq_fma.v
rtl/seq_microcode.v
rtl/seq_queue.v
rtl/seq_ring_search.v
rtl/sequencer.v
rtl/sram_256x32.v
rtl/sram_256x48.v
rtl/sram_256x64.v
rtl/sync_2ff.v
rtl/time_base.v
tb/gayal_tb_pkg.sv
tb/adc_model.sv
tb/host_driver.sv
tb/tx_monitor.sv
tb/gayal_tb.sv
