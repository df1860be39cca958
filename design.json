{
  "top": "dpd_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_combiner.sv",
    "rtl/dpd_weights.sv",
    "rtl/dpd_capture.sv",
    "rtl/fb_fifo.sv",
    "rtl/farrow_interp.sv",
    "rtl/dpd_align.sv",
    "rtl/dpd_lms.sv",
    "rtl/dpd_ctrl.sv",
    "rtl/apb_bridge.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_top.sv"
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
      "tb/dpd_ref_pkg.sv",
      "tb/dpd_tb_pkg.sv",
      "tb/tb_pa_model.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=transmit",
      "+test=reset_core",
      "+test=reset_fb +fb_release",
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
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
