{
  "top": "lif_top",
  "files": [
    "build/eco13/rtl/lif_pkg.sv",
    "build/eco13/rtl/lif_clock_gate.sv",
    "build/eco13/rtl/lif_sync.sv",
    "build/eco13/rtl/lif_reset_sync.sv",
    "build/eco13/rtl/lif_rf64x64.sv",
    "build/eco13/rtl/lif_rf128x64.sv",
    "build/eco13/rtl/lif_sram2048x39.sv",
    "build/eco13/rtl/lif_stage.sv",
    "build/eco13/rtl/lif_ingress.sv",
    "build/eco13/rtl/lif_sideband.sv",
    "build/eco13/rtl/lif_member_map.sv",
    "build/eco13/rtl/lif_bank_tile.sv",
    "build/eco13/rtl/lif_stash.sv",
    "build/eco13/rtl/lif_merge.sv",
    "build/eco13/rtl/lif_subif_table.sv",
    "build/eco13/rtl/lif_result.sv",
    "build/eco13/rtl/lif_readback.sv",
    "build/eco13/rtl/lif_lookup.sv",
    "build/eco13/rtl/lif_top.sv",
    "build/eco13/rtl/lif_control_pkg.sv",
    "build/eco13/rtl/lif_revision.sv",
    "build/eco13/rtl/lif_gated_register.sv",
    "build/eco13/rtl/lif_cfg_port.sv",
    "build/eco13/rtl/lif_regs.sv",
    "build/eco13/rtl/lif_stage_queue.sv",
    "build/eco13/rtl/lif_queue_walker.sv",
    "build/eco13/rtl/lif_engine.sv",
    "build/eco13/rtl/lif_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lif_tb",
    "files": [
      "build/eco13/tb/lif_ref_model.sv",
      "build/eco13/tb/lif_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=lookup",
      "+test=tags",
      "+test=changes",
      "+test=slots",
      "+test=protocol",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=vlans",
      "+test=held +clk_scale=4",
      "+test=placement",
      "+test=misses"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco13/tb/lif_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lif.sdc"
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
