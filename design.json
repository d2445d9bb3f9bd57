{
  "top": "stc_detector",
  "files": [
    "rtl/detector_tables_pkg.sv",
    "rtl/alamouti_combiner.sv",
    "rtl/clock_gate.sv",
    "rtl/correlator_lane.sv",
    "rtl/delay_interpolator.sv",
    "rtl/delay_tracking_loop.sv",
    "rtl/estimate_solver.sv",
    "rtl/frame_sequencer.sv",
    "rtl/gain_interpolator.sv",
    "rtl/output_registers.sv",
    "rtl/pilot_estimator.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sample_buffer.sv",
    "rtl/sample_input.sv",
    "rtl/sram_bank.sv",
    "rtl/synchronizer.sv",
    "rtl/trellis_detector.sv",
    "rtl/stc_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stc_detector_tb",
    "files": [
      "tb/interface_monitor.sv",
      "tb/stc_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pauses +seed=1",
      "+test=overrun +seed=2 +case=mark_odd",
      "+test=registers",
      "+test=resets",
      "+test=main_reset",
      "+test=port_reset +case=loop_settings",
      "+test=marks +case=mark_late,mark_early,mark_extra,mark_abort,phase_90,phase_135",
      "+test=marks +case=mark_missing,frame_6655_6657,bounds_normal,bounds_short,bounds_expiry,ratio_2_1,antenna_alone,stream_end_0,stream_end_15",
      "+test=marks +case=drift,mark_after_reset,wrap_high,low_snr,drift_fast,strong_signal,skew_90,noise_floor",
      "+test=settings +case=loop_settings,metric_range",
      "+test=block_write +case=gain_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/stc_detector.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
