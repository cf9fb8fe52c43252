{
  "top": "gayal",
  "files": [
    "rtl/adc_if.v",
    "rtl/attitude_ring.v",
    "rtl/bearing.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_reset.v",
    "rtl/corr.v",
    "rtl/corr_lane.v",
    "rtl/corr_readout.v",
    "rtl/detector.v",
    "rtl/detector_interp.v",
    "rtl/front_end.v",
    "rtl/gayal.v",
    "rtl/host_rx.v",
    "rtl/host_tx.v",
    "rtl/regs.v",
    "rtl/regs_counter.v",
    "rtl/regs_sweep_monitor.v",
    "rtl/reset_sync.v",
    "rtl/rx_capture.v",
    "rtl/rx_fifo.v",
    "rtl/rx_parser.v",
    "rtl/seq_engine.v",
    "rtl/seq_fma.v",
    "rtl/seq_microcode.v",
    "rtl/seq_queue.v",
    "rtl/seq_ring_search.v",
    "rtl/sequencer.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x48.v",
    "rtl/sram_256x64.v",
    "rtl/sync_2ff.v",
    "rtl/time_base.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "rx_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gayal_tb",
    "files": [
      "tb/gayal_tb_pkg.sv",
      "tb/adc_model.sv",
      "tb/host_driver.sv",
      "tb/tx_monitor.sv",
      "tb/gayal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle +rx_phase_ns=11.7",
      "+test=midsweep +rx_phase_ns=5.2",
      "+test=attitude_timeout +rx_phase_ns=17.9",
      "+test=stamp",
      "+test=lowscale +rx_phase_ns=6.6",
      "+test=status +rx_phase_ns=9.4",
      "+test=resets +rx_phase_ns=14.1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gayal/setup.tcl",
    "sdc": [
      "constraints/gayal_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
