{
  "top": "slice_compositor",
  "files": [
    "rtl/ahb_slave.v",
    "rtl/band_scheduler.v",
    "rtl/clock_gate.v",
    "rtl/display_out.v",
    "rtl/ingest.v",
    "rtl/mesh_store.v",
    "rtl/pose_table.v",
    "rtl/register_file.v",
    "rtl/slice_compositor.v",
    "rtl/sram_256x64.v",
    "rtl/sync_2ff.v",
    "rtl/tap_fetch.v",
    "rtl/warp_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slice_compositor_tb",
    "files": [
      "tb/slice_compositor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=fallback",
      "+test=frame",
      "+test=overlay",
      "+test=rows",
      "+test=backpressure +seed=3",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_bus",
      "+test=reset_both +seed=7",
      "+test=entries",
      "+test=late"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/compositor_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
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
