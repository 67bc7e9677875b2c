{
  "top": "dsc",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_sync.sv",
    "rtl/dsc_reset_sync.sv",
    "rtl/dsc_cmd_in.sv",
    "rtl/dsc_tile_writer.sv",
    "rtl/dsc_tile_ram.sv",
    "rtl/dsc_tile_buffers.sv",
    "rtl/dsc_table_ram.sv",
    "rtl/dsc_region_loader.sv",
    "rtl/dsc_run_base.sv",
    "rtl/dsc_lane_unit.sv",
    "rtl/dsc_window_anchor.sv",
    "rtl/dsc_window.sv",
    "rtl/dsc_crossbar.sv",
    "rtl/dsc_out_packer.sv",
    "rtl/dsc_apb_bridge.sv",
    "rtl/dsc_regs.sv",
    "rtl/dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsc_tb",
    "files": [
      "tb/dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset +then=bridge_reset",
      "+test=apb_reset",
      "+test=late_source",
      "+test=sequence_errors",
      "+test=descriptors",
      "+test=window_edges",
      "+test=registers",
      "+test=halt_errors",
      "+test=halt_meetings",
      "+test=halt_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dsc_func.sdc"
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
