{
  "top": "feldspar_dpd",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/booth_encode.sv",
    "rtl/booth_rows.sv",
    "rtl/csa_tree.sv",
    "rtl/round_saturate.sv",
    "rtl/cmul_16x14.sv",
    "rtl/stream_rx.sv",
    "rtl/basis_gen.sv",
    "rtl/convolver.sv",
    "rtl/stream_tx.sv",
    "rtl/fb_fifo.sv",
    "rtl/fb_capture.sv",
    "rtl/fb_basis.sv",
    "rtl/corr_adder.sv",
    "rtl/corr_lane.sv",
    "rtl/correlator.sv",
    "rtl/ldl_multiplier.sv",
    "rtl/ldl_shifter.sv",
    "rtl/ldl_divider.sv",
    "rtl/ldl_engine.sv",
    "rtl/ldl_sequencer.sv",
    "rtl/ldl_solver.sv",
    "rtl/update_ctrl.sv",
    "rtl/feldspar_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fb_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "feldspar_dpd_tb",
    "files": [
      "tb/feldspar_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=reset_core",
      "+test=reset_fb",
      "+test=reset_both +seed=3",
      "+test=align",
      "+test=faults",
      "+test=extremes",
      "+test=pacing",
      "+test=meet"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/update.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}