# ----------------------------------------------------------------------------
# settings.tcl    Layout settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================

set top_module      lif_top
set platform_dir    $::env(PLATFORM_DIR)
set flow_dir        [file dirname [file normalize [info script]]]
set build_dir       [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set thread_count    [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set site_name       asap7sc7p5t
set tap_master      TAPCELL_ASAP7_75t_R

set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram7_2048x39.lef \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeregfile_64x64.lef]

# Slow corner, every threshold voltage that synthesis may pick
set slow_lib_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_lib_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend slow_lib_files \
  $platform_dir/lib/NLDM/fakeram7_2048x39.lib \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $platform_dir/lib/NLDM/fakeregfile_64x64.lib

set rc_file          $platform_dir/setRC.tcl
set tracks_file      $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Floorplan
# ============================================================================

# Die margin around the core; y is twice x so that the die is 2:1 as well
set core_margin_x    1.08
set core_margin_y    2.16

# Macro masters by use
set table_master     fakeram7_2048x39
set bank_master      fakeregfile_128x64
set map_master       fakeregfile_64x64

# Bank tiles, each two bank macros face to face
set bank_tiles       4

# Macro spacing (um)
set macro_halo       2.0
set pair_channel     8.0
set tile_gap         4.0
set column_gap       4.0

set pin_layer_hor    M4
set pin_layer_ver    M5
set pin_spacing      2

set tap_distance     25.0

# ============================================================================
# Power grid
# ============================================================================

# Rails and straps: layer, width, spacing, pitch, offset (um)
# M7 at half the first pitch, and M8 and M9, which carry no signal, at their
# widest straps with the wide-metal spacing (67% cover). The first grid
# dropped 3.9% at virus power, spread over the dense engine region (run
# record 007).
set grid_straps {
  M5  0.120  0.072   5.400  0.300
  M6  0.288  0.096   5.400  0.513
  M7  0.544  0.544   5.400  1.000
  M8  2.000  1.000   6.000  2.000
  M9  2.000  1.000   6.000  2.000
}
set grid_rail_width  0.018

# Macro straps across the M4 supply pins
set macro_strap      {M5 0.120 0.072 2.160 0.300}

# Via cut pitch above M6, to meet the V6 and V8 spacing rules
set cut_pitch_m6_m7  {0.34 0.08}
set cut_pitch_m8_m9  0.114

# Bumps: 50 um array of 16 um pads, VDD and VSS alternating
set bump_pitch       50.0
set bump_pad         16.0

# ============================================================================
# Scan
# ============================================================================

set scan_chains      {clk 7 cfg_clk 1}
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out

# Plain flop and its scan twin; QN is kept, so chains invert between stages
set scan_twins {
  DFFHQNx1  SDFHx1
  DFFHQNx2  SDFHx2
  DFFHQNx3  SDFHx3
}

# Synchronizer wrappers stay plain and out of the chains, by instance name
set sync_patterns    {u_core_reset/* u_cfg_reset/* *_sync/*}

# ============================================================================
# Placement
# ============================================================================

set place_density    0.60
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set route_adjustment 0.25

# Placement repair uses no SLVT cell and resizes the few that synthesis
# chose, which keeps the SLVT share for the repairs after the tree
set repair_dont_use  {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

set report_paths     20

# ============================================================================
# Timing corners
# ============================================================================

# Slow (SS, 0.63 V, 100 C) with maximum RC for setup, fast (FF) with
# minimum RC for hold. The kit has one set of RC values, so both corners
# share it.
set corner_names     {slow fast}
set corner_process   {slow SS fast FF}

# The macros have only a typical view, which both corners read
set macro_lib_files [list \
  $platform_dir/lib/NLDM/fakeram7_2048x39.lib \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
  $platform_dir/lib/NLDM/fakeregfile_64x64.lib]

set extraction_rules $platform_dir/rcx_patterns.rules

# ============================================================================
# Clock tree
# ============================================================================

# Clock cells are LVT, which the SLVT cap does not count
set clock_buffers    {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                      BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_buffer     BUFx16f_ASAP7_75t_L
set tap_buffer       BUFx16f_ASAP7_75t_L
set macro_buffer     BUFx12f_ASAP7_75t_L

set clock_gate_cell  ICGx5_ASAP7_75t_L

# The tree builder may size gates, but not into the DC cells: it made 891
# of 903 gates ICGx8DC, 0.70 um2 each against 0.32 for ICGx5, for at most
# 24 registers (run record 011)
set clock_gate_dont_use {ICG*DC_ASAP7_75t_*}

# Clock wires are estimated on M5 (19 ohm/um), not on the platform's mean
set clock_rc_layer   M5

# Trunk buffers stand at most trunk_stage apart along their branch (um)
set trunk_stage      160.0

set trunk_rule       clock_trunk
set trunk_rule_scale 2

# Budget of the longest branch (ps), with 20 ps of margin under the
# specification's 350 ps
set trunk_budget     150
set tree_budget      120
set leaf_budget      60
set tap_name_pattern clock_*_tap

# Tree below the taps (ps); the bounds leave room for routing
set clock_max_skew   50
set clock_max_slew   60
set clock_tree_rule  root_only

# A clock gate gets a copy for each cluster of at most gate_split_sinks
# registers within gate_split_span (um), so that it drives them as a leaf
# buffer would: 24 registers over 35 um of wire gave 22 ps and a 49 ps
# slew behind an ICGx5 at the tree stage's estimate
set gate_split_span  30.0
set gate_split_sinks 24

# A clock gate moves up its tap's tree when its last register arrives
# over gate_lift_threshold after the mean (ps)
set gate_lift_threshold 25

# An input's minimum delay counts from its clock's mean arrival at the
# registers, so a capture register clocked after the mean needs hold
# buffers on its port. Gates of those registers move up until their last
# register is no later than port_gate_threshold after the mean (ps).
set port_gate_inputs    {desc_valid desc_data* cfg_write cfg_addr* cfg_wdata*}
set port_gate_threshold 0

# A lifted gate whose last register lands more than gate_pad_window ahead
# of its limit gets up to gate_pad_limit delay buffers back (ps). The
# descriptor gates of route-2.0-3 were lifted 31 ps ahead of the mean, and
# with the north tap's gated registers 51 ps after it the skew at SS came
# to 80.7 ps.
set gate_pad_window 10
set gate_pad_limit  3

# Macros are clocked macro_clock_lead ahead of the mean arrival of the
# registers that launch into them (ps). Their write and address inputs have
# over 200 ps of setup slack, and their 50 ps hold times took about 1,400
# hold buffers when they were clocked at the registers' mean (run record
# 011).
set macro_clock_lead 30

# Delay buffers ahead of early taps (ps)
set tap_pad_buffer   BUFx4f_ASAP7_75t_L
set tap_tolerance    12
set tap_pad_limit    8

# ============================================================================
# Repair after the tree
# ============================================================================

# Buffer given to a port that meets logic
set port_buffer      BUFx4f_ASAP7_75t_R

# Hold is repaired to hold_margin past the constraints' 8 ps, for the gap
# between the flow's extraction and sign-off's (ps)
set hold_margin      10
set setup_margin     0
set post_cts_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Hold repair may use the kit's delay cells, which the platform's
# post_cts_dont_use pattern bars; one gives the delay of two to four
# buffers (run record 011)
set hold_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# After repair on global routes, cells on paths with setup slack are sized
# down until recover_setup_margin is left (ps). Routing took up to 30 ps
# from the recovered paths in the trials, and sign-off must keep 50 ps.
set recover_setup_margin 100

# ============================================================================
# Routing
# ============================================================================

# Clock nets above the leaves: the east branch takes M6, the spine M7
set route_clock_layers {M6 M7}

# Reach of the via and metal blockages on each side of a west pin edge (um)
set pin_edge_reach   0.1

# Detailed routing starts only when the slow corner's setup slack after
# global-route repair is above route_setup_floor (ps)
set route_setup_floor -25
set droute_iterations 64

# M8 and M9 carry only the grid and have no resistance in the platform;
# these are the extraction rules' values, in the units of its other layers
set top_layer_rc     {M8 8.4e-3 M9 8.9e-3}

# ============================================================================
# Finish
# ============================================================================

set fill_cells       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ============================================================================
# Layout
# ============================================================================

# Everything that places the design in its outline: the outline itself,
# macro slots, pins, bumps, clock taps and spare regions. Release 2.0 is
# the layout lif, derivative Q the layout q and derivative D the layout d.
set layout_name      [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "lif"}]
if {$layout_name ni {lif q d}} {
  error "layout $layout_name is not lif, q or d"
}
source [file join $flow_dir layout_$layout_name.tcl]
