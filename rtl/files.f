rtl/lif_pkg.sv
rtl/lif_clock_gate.sv
rtl/lif_sync.sv
rtl/lif_reset_sync.sv
rtl/lif_rf64x64.sv
rtl/lif_rf128x64.sv
rtl/lif_sram2048x39.sv
rtl/lif_stage.sv
rtl/lif_ingress.sv
rtl/lif_sideband.sv
rtl/lif_member_map.sv
rtl/lif_bank_tile.sv
rtl/lif_stash.sv
rtl/lif_merge.sv
rtl/lif_subif_table.sv
rtl/lif_result.sv
rtl/lif_readback.sv
rtl/lif_lookup.sv
rtl/lif_top.sv
rtl/lif_control_pkg.sv
rtl/lif_revision.sv
rtl/lif_gated_register.sv
rtl/lif_cfg_port.sv
rtl/lif_regs.sv
rtl/lif_stage_queue.sv
rtl/lif_queue_walker.sv
rtl/lif_engine.sv
rtl/lif_control.sv
