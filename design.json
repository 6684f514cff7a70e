{
  "top": "lif_top",
  "files": [
    "rtl/lif_pkg.sv",
    "rtl/lif_clock_gate.sv",
    "rtl/lif_sync.sv",
    "rtl/lif_reset_sync.sv",
    "rtl/lif_rf64x64.sv",
    "rtl/lif_rf128x64.sv",
    "rtl/lif_sram2048x39.sv",
    "rtl/lif_stage.sv",
    "rtl/lif_ingress.sv",
    "rtl/lif_sideband.sv",
    "rtl/lif_member_map.sv",
    "rtl/lif_bank_tile.sv",
    "rtl/lif_stash.sv",
    "rtl/lif_merge.sv",
    "rtl/lif_subif_table.sv",
    "rtl/lif_result.sv",
    "rtl/lif_readback.sv",
    "rtl/lif_lookup.sv",
    "rtl/lif_top.sv",
    "rtl/lif_control_pkg.sv",
    "rtl/lif_revision.sv",
    "rtl/lif_gated_register.sv",
    "rtl/lif_cfg_port.sv",
    "rtl/lif_regs.sv",
    "rtl/lif_stage_queue.sv",
    "rtl/lif_queue_walker.sv",
    "rtl/lif_engine.sv",
    "rtl/lif_control.sv"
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
      "tb/lif_ref_model.sv",
      "tb/lif_tb.sv"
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
  "model": "tb/lif_ref_model.sv",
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