{
  "top": "wab_top",
  "files": [
    "rtl/common/wab_clock_gate.sv",
    "rtl/common/wab_tag_rf.sv",
    "rtl/common/wab_page_ram.sv",
    "rtl/common/wab_reset_sync.sv",
    "rtl/common/wab_sync2.sv",
    "rtl/common/wab_stage_rf.sv",
    "rtl/common/wab_zone_ram.sv",
    "rtl/slice/wab_slice.sv",
    "rtl/slice/wab_slice_packer.sv",
    "rtl/slice/wab_slice_pipeline.sv",
    "rtl/slice/wab_slice_queue.sv",
    "rtl/slice/wab_slice_tracker.sv",
    "rtl/slice/wab_slice_way_pick.sv",
    "rtl/top/wab_core_reset.sv",
    "rtl/top/wab_ingress.sv",
    "rtl/top/wab_media_arbiter.sv",
    "rtl/top/wab_read_path.sv",
    "rtl/top/wab_reg_port.sv",
    "rtl/top/wab_reorder.sv",
    "rtl/top/wab_stage.sv",
    "rtl/top/wab_station.sv",
    "rtl/top/wab_top.sv",
    "rtl/top/wab_zone_alloc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wab_tb",
    "files": [
      "tb/wab_ref_model.sv",
      "tb/wab_tb_pkg.sv",
      "tb/wab_host_agent.sv",
      "tb/wab_dram_model.sv",
      "tb/wab_media_model.sv",
      "tb/wab_reg_agent.sv",
      "tb/wab_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,reset_entry",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=model_cases",
      "+test=fullset",
      "+test=flush,page_reuse",
      "+test=core_reset",
      "+test=reg_reset,reg_cut,reg_pulse",
      "+test=credits,registers",
      "+test=zone_wait"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/wab_ref_model.sv",
  "macros": [
    "wab_slice",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/wab_top.func.sdc"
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