{
  "top": "pcl",
  "files": [
    "rtl/pcl_pkg.sv",
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_sync.sv",
    "rtl/pcl_grid_bank.sv",
    "rtl/pcl_record_bank.sv",
    "rtl/pcl_axis_in.sv",
    "rtl/pcl_reproject.sv",
    "rtl/pcl_point_fifo.sv",
    "rtl/pcl_wbuf.sv",
    "rtl/pcl_grid_port.sv",
    "rtl/pcl_labeler.sv",
    "rtl/pcl_record.sv",
    "rtl/pcl_desc_out.sv",
    "rtl/pcl_frame_ctrl.sv",
    "rtl/pcl_revision.sv",
    "rtl/pcl_regs.sv",
    "rtl/pcl_cfg_port.sv",
    "rtl/pcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pcl_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=numerics",
      "+test=merge",
      "+test=wbuf",
      "+test=errors",
      "+test=regs",
      "+test=midframe",
      "+test=cameras",
      "+test=stall",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pcl_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
