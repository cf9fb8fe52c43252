{
  "top": "gayal",
  "files": [
    "build/gayal_eco1/src/rtl/adc_if.v",
    "build/gayal_eco1/src/rtl/attitude_ring.v",
    "build/gayal_eco1/src/rtl/bearing.v",
    "build/gayal_eco1/src/rtl/clock_gate.v",
    "build/gayal_eco1/src/rtl/clock_mux.v",
    "build/gayal_eco1/src/rtl/clock_reset.v",
    "build/gayal_eco1/src/rtl/corr.v",
    "build/gayal_eco1/src/rtl/corr_lane.v",
    "build/gayal_eco1/src/rtl/corr_readout.v",
    "build/gayal_eco1/src/rtl/detector.v",
    "build/gayal_eco1/src/rtl/detector_interp.v",
    "build/gayal_eco1/src/rtl/front_end.v",
    "build/gayal_eco1/src/rtl/gayal.v",
    "build/gayal_eco1/src/rtl/host_rx.v",
    "build/gayal_eco1/src/rtl/host_tx.v",
    "build/gayal_eco1/src/rtl/regs.v",
    "build/gayal_eco1/src/rtl/regs_counter.v",
    "build/gayal_eco1/src/rtl/regs_sweep_monitor.v",
    "build/gayal_eco1/src/rtl/reset_sync.v",
    "build/gayal_eco1/src/rtl/rx_capture.v",
    "build/gayal_eco1/src/rtl/rx_fifo.v",
    "build/gayal_eco1/src/rtl/rx_parser.v",
    "build/gayal_eco1/src/rtl/seq_engine.v",
    "build/gayal_eco1/src/rtl/seq_fma.v",
    "build/gayal_eco1/src/rtl/seq_microcode.v",
    "build/gayal_eco1/src/rtl/seq_queue.v",
    "build/gayal_eco1/src/rtl/seq_ring_search.v",
    "build/gayal_eco1/src/rtl/sequencer.v",
    "build/gayal_eco1/src/rtl/sram_256x32.v",
    "build/gayal_eco1/src/rtl/sram_256x48.v",
    "build/gayal_eco1/src/rtl/sram_256x64.v",
    "build/gayal_eco1/src/rtl/sync_2ff.v",
    "build/gayal_eco1/src/rtl/time_base.v"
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
      "build/gayal_eco1/src/tb/gayal_tb_pkg.sv",
      "build/gayal_eco1/src/tb/adc_model.sv",
      "build/gayal_eco1/src/tb/host_driver.sv",
      "build/gayal_eco1/src/tb/tx_monitor.sv",
      "build/gayal_eco1/src/tb/gayal_tb.sv"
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
      "+test=resets +rx_phase_ns=14.1",
      "+test=clear_counts +rx_phase_ns=3.8",
      "+test=clear_resets +rx_phase_ns=12.9",
      "+test=mends +rx_phase_ns=3.0"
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
