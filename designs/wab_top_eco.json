{
  "top": "wab_top",
  "files": [
    "build/eco/src/rtl/common/wab_clock_gate.sv",
    "build/eco/src/rtl/common/wab_tag_rf.sv",
    "build/eco/src/rtl/common/wab_page_ram.sv",
    "build/eco/src/rtl/common/wab_reset_sync.sv",
    "build/eco/src/rtl/common/wab_sync2.sv",
    "build/eco/src/rtl/common/wab_stage_rf.sv",
    "build/eco/src/rtl/common/wab_zone_ram.sv",
    "build/eco/src/rtl/slice/wab_slice.sv",
    "build/eco/src/rtl/slice/wab_slice_packer.sv",
    "build/eco/src/rtl/slice/wab_slice_pipeline.sv",
    "build/eco/src/rtl/slice/wab_slice_queue.sv",
    "build/eco/src/rtl/slice/wab_slice_tracker.sv",
    "build/eco/src/rtl/slice/wab_slice_way_pick.sv",
    "build/eco/src/rtl/top/wab_core_reset.sv",
    "build/eco/src/rtl/top/wab_ingress.sv",
    "build/eco/src/rtl/top/wab_media_arbiter.sv",
    "build/eco/src/rtl/top/wab_read_path.sv",
    "build/eco/src/rtl/top/wab_reg_port.sv",
    "build/eco/src/rtl/top/wab_reorder.sv",
    "build/eco/src/rtl/top/wab_stage.sv",
    "build/eco/src/rtl/top/wab_station.sv",
    "build/eco/src/rtl/top/wab_top.sv",
    "build/eco/src/rtl/top/wab_zone_alloc.sv"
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
      "build/eco/src/tb/wab_ref_model.sv",
      "build/eco/src/tb/wab_tb_pkg.sv",
      "build/eco/src/tb/wab_host_agent.sv",
      "build/eco/src/tb/wab_dram_model.sv",
      "build/eco/src/tb/wab_media_model.sv",
      "build/eco/src/tb/wab_reg_agent.sv",
      "build/eco/src/tb/wab_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=model_cases",
      "+test=fullset",
      "+test=flush",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=credits,registers",
      "+test=zone_wait"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/wab_ref_model.sv",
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
