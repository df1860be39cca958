{
  "top": "dpd_top",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/dpd_basis.sv",
    "build/eco/src/rtl/dpd_combiner.sv",
    "build/eco/src/rtl/dpd_weights.sv",
    "build/eco/src/rtl/dpd_capture.sv",
    "build/eco/src/rtl/fb_fifo.sv",
    "build/eco/src/rtl/farrow_interp.sv",
    "build/eco/src/rtl/dpd_align.sv",
    "build/eco/src/rtl/dpd_lms.sv",
    "build/eco/src/rtl/dpd_ctrl.sv",
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/dpd_regs.sv",
    "build/eco/src/rtl/dpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "fb_clk_i",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "apb_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "build/eco/src/tb/dpd_ref_pkg.sv",
      "build/eco/src/tb/dpd_tb_pkg.sv",
      "build/eco/src/tb/tb_pa_model.sv",
      "build/eco/src/tb/dpd_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=transmit",
      "+test=reset_core",
      "+test=reset_fb",
      "+test=reset_apb",
      "+test=power_step",
      "+test=update_race",
      "+test=offset_pos",
      "+test=offset_neg",
      "+test=offset_slip",
      "+test=two_steps",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/eco/src/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
