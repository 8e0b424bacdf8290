{
  "top": "ebro_acq",
  "files": [
    "rtl/classifier_weights_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/leaf_clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/synchronizer.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/capture_read.sv",
    "rtl/capture_write.sv",
    "rtl/histogram_update.sv",
    "rtl/isqrt.sv",
    "rtl/template_match.sv",
    "rtl/classifier.sv",
    "rtl/memory_port.sv",
    "rtl/packet_parser.sv",
    "rtl/register_file.sv",
    "rtl/request_queue.sv",
    "rtl/skid_buffer.sv",
    "rtl/response_sender.sv",
    "rtl/config_unit.sv",
    "rtl/sine_table.sv",
    "rtl/carrier_loop.sv",
    "rtl/carrier_start.sv",
    "rtl/slicer.sv",
    "rtl/equalizer_error.sv",
    "rtl/equalizer_lane.sv",
    "rtl/tap_bank_port.sv",
    "rtl/equalizer.sv",
    "rtl/seed_port.sv",
    "rtl/capture_control.sv",
    "rtl/results_port.sv",
    "rtl/sequencer.sv",
    "rtl/byte_packer.sv",
    "rtl/sync_detect.sv",
    "rtl/interpolator_control.sv",
    "rtl/cordic_atan.sv",
    "rtl/serial_multiplier.sv",
    "rtl/step_divider.sv",
    "rtl/rate_sweep.sv",
    "rtl/timing_datapath.sv",
    "rtl/timing_recovery.sv",
    "rtl/ebro_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_smp",
      "period_ns": 18.518,
      "target_ns": 18.518
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ebro_acq_tb",
    "files": [
      "tb/ebro_acq_tb_pkg.sv",
      "tb/ebro_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=c64_workload,c64_workload_b",
      "+test=packets",
      "+test=memory +cases=c64_offset",
      "+test=backpressure +cases=c64_rot90,c64_cfo +out_ready=40 +seed_ready=30 +gaps=25",
      "+test=reset_core +cases=c64_workload_b",
      "+test=reset_smp +cases=reset_b64",
      "+test=constant",
      "+test=cases +cases=reset_a64_phase45,reset_a256,reset_b256,reset_c256",
      "+test=cases +cases=a32,a128,a32_corners +out_ready=70 +gaps=10",
      "+test=cases +cases=c64_sync_early,c64_sync_late,c64_retake,noise_only,b64_zero_counts",
      "+test=cases +cases=a16_warm,c64_window,a16_direct +seed_ready=50",
      "+test=cases +cases=b64,b64_passes,c64_fast_loop,a16_loud +seed_ready=60 +gaps=15"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ebro_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ebro_acq/setup.tcl",
    "sdc": [
      "constraints/ebro_acq.func.sdc",
      "constraints/ebro_acq.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eq_output_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
