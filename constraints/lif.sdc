# ----------------------------------------------------------------------------
# lif.sdc    Bowness-LIF timing constraints, func and shift
# ----------------------------------------------------------------------------

# Times in ps, loads in fF

# ============================================================================
# Mode
# ============================================================================

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::mode]} {
  set mode $::mode
} else {
  set mode func
}

# Core period of the speed grade: 1000 for the base grade and 833 for the
# fast one, which the fast grade's sign-off and the layout flow set
if {[info exists ::env(LIF_CORE_PERIOD)]} {
  set core_period $::env(LIF_CORE_PERIOD)
} else {
  set core_period 1000
}

# Port budgets are the specification's figures in ps at either grade
if {$mode eq "func"} {
  set clk_period     $core_period
  set cfg_period     5000
  set desc_budget     400
  set res_budget      450
  set cfg_budget     2500
} elseif {$mode eq "shift"} {
  set clk_period    10000
  set cfg_period    10000
  set desc_budget    3000
  set res_budget     3000
  set cfg_budget     3000
} else {
  error "lif.sdc: mode $mode is neither func nor shift"
}

# Scan ports take 30% of the period of their chain's clock
set scan_clk_budget  [expr {0.3 * $clk_period}]
set scan_cfg_budget  [expr {0.3 * $cfg_period}]

# Bound on each crossing and asynchronous input, one core period of the
# grade in both modes
set async_bound      $core_period

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ============================================================================
# Mode select
# ============================================================================

# scan_en is low in func and high in shift, which is what tells the two
# modes apart. A flow that must repair hold on the shift paths sets
# scan_en_free to 1 and times them in func with scan_en left free.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing views for the level above leave the drivers out, since that level
# drives the ports itself and would count the driver twice
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ============================================================================
# Design rules
# ============================================================================

# No maximum transition or fanout is set beyond the cells' own limits
# (320 ps), which sign-off checks. Route-8's slowest data edge is 218 ps
# at SS and its widest functional net drives 63 pins. A bound of 200 ps
# with a fanout of 64 added about 2,000 repair buffers, and even 250 ps,
# which no pin reached, changed the synthesized netlist and moved 9 of the
# specification's 22 units out of their regions (run record 011).

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take 10% where cells take 5%
foreach macro {fakeram7_2048x39 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers. The flow sets
# clock_tree_built to 1 and sources this file again once the tree is built,
# and the helper then adds a -reference_pin.
source /opt/signoff/sdc.tcl

set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# Descriptor link
set desc_in  [get_ports {desc_valid desc_data[*]}]
set desc_out [get_ports desc_ready]
set_input_delay  {*}$clk_edge -min 0            $desc_in
set_input_delay  {*}$clk_edge -max $desc_budget $desc_in
set_output_delay {*}$clk_edge -min 0            $desc_out
set_output_delay {*}$clk_edge -max $desc_budget $desc_out

# Result
set res_out [get_ports {res_valid res_hit res_data[*] res_meta[*]}]
set_output_delay {*}$clk_edge -min 0           $res_out
set_output_delay {*}$clk_edge -max $res_budget $res_out

# Register port
set cfg_in  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$cfg_edge -min 0           $cfg_in
set_input_delay  {*}$cfg_edge -max $cfg_budget $cfg_in
set_output_delay {*}$cfg_edge -min 0           $cfg_out
set_output_delay {*}$cfg_edge -max $cfg_budget $cfg_out

# Scan, chains 0 to 6 on clk and chain 7 on cfg_clk
set scan_clk_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_edge -min 0                $scan_clk_in
set_input_delay  {*}$clk_edge -max $scan_clk_budget $scan_clk_in
set_output_delay {*}$clk_edge -min 0                $scan_clk_out
set_output_delay {*}$clk_edge -max $scan_clk_budget $scan_clk_out
set_input_delay  {*}$cfg_edge -min 0                [get_ports scan_in[7]]
set_input_delay  {*}$cfg_edge -max $scan_cfg_budget [get_ports scan_in[7]]
set_output_delay {*}$cfg_edge -min 0                [get_ports scan_out[7]]
set_output_delay {*}$cfg_edge -max $scan_cfg_budget [get_ports scan_out[7]]

# scan_en feeds both domains
set_input_delay  {*}$clk_edge -min 0                [get_ports scan_en]
set_input_delay  {*}$clk_edge -max $scan_clk_budget [get_ports scan_en]
set_input_delay  {*}$cfg_edge -min 0                [get_ports scan_en] -add_delay
set_input_delay  {*}$cfg_edge -max $scan_cfg_budget [get_ports scan_en] -add_delay

# ============================================================================
# Crossings between clk and cfg_clk
# ============================================================================

# The request and acknowledge levels pass two-flop synchronizers, and the
# held fields and read data are sampled only after the level that qualifies
# them has crossed, two edges later at the earliest. One core period bounds
# their skew against that level.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# The two clocks have no phase relation, so no hold check across them holds
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ============================================================================
# Resets
# ============================================================================

# rst_n is asserted at any time and reaches only the core reset
# synchronizer. One core period gets its assertion to both flops before the
# next edge, and release is retimed by the synchronizer.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports rst_n]

# rst_n has no clock, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asserted at any time and reaches only the register-port reset
# synchronizer. The core period bounds it as well, well inside a cfg_clk
# period, and release is retimed by the synchronizer.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports cfg_rst_n]

# cfg_rst_n has no clock, so it has no hold check
set_false_path -hold -from [get_ports cfg_rst_n]
