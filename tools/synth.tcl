# ----------------------------------------------------------------------------
# synth.tcl    Synthesis of lif_top at the slow corner
# ----------------------------------------------------------------------------

# Command words, key=value
set options [dict create package "" defines ""]
foreach word $argv {
  set at [string first = $word]
  dict set options [string range $word 0 [expr {$at - 1}]] [string range $word [expr {$at + 1}] end]
}
set out [dict get $options out]
file mkdir $out

# ============================================================================
# Libraries
# ============================================================================

set_thread_count [dict get $options threads]

read_liberty [dict get $options libs]
read_lef [dict get $options lefs]
flow_source [dict get $options rc]

# Weak drives, as the platform bars them
set weak {*x1p*_ASAP7* *xp*_ASAP7*}

# Flops are kept to DFFHQNx1 to x3, whose scan twins SDFHx1 to x3 have the
# same QN output, so the layout swaps them one for one. DFFASRHQNx1 stays
# free for the two reset synchronizers, which asynchronous assertion needs.
set flops {SDF* DFFHQx4* DFFL* DHL* DLL*}

set_dont_use [concat $weak $flops]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ============================================================================
# Sources
# ============================================================================

# The file list holds one source a line, +incdir+ lines and // comments.
# A package word swaps lif_pkg.sv for a copy with other sizes.
set sources {}
set includes {}
set list [open [dict get $options files]]
foreach line [split [read $list] \n] {
  set line [string trim [regsub {//.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
    lappend includes -include [string trimright $folder +]
  } elseif {[file tail $line] eq "lif_pkg.sv" && [dict get $options package] ne ""} {
    lappend sources [dict get $options package]
  } else {
    lappend sources $line
  }
}
close $list

# A defines word (NAME=VALUE, comma-separated) selects a derivative
set defines {}
foreach define [split [dict get $options defines] ,] {
  if {$define ne ""} {
    lappend defines -define $define
  }
}

read_rtl -top lif_top {*}$includes {*}$defines $sources
set_reset_inputs {rst_n cfg_rst_n}

# ============================================================================
# Structure
# ============================================================================

# The floorplan finds its regions by the unit paths in cell names. Keeping
# these units costs about 1% of cells, where keeping every module cost a
# fifth, since the ten staging queues were then built apart.
set_keep_hierarchy lif_lookup lif_control lif_bank_tile lif_stash
set_flatten_separator /

# Registers keep their RTL names and polarity for the sign-off rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Constraints
# ============================================================================

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Clock gates are instantiated by their wrapper and stay as placed
set_dont_touch [get_cells -hierarchical u_icg]

# Cells that a later metal-only change rewires, named by a keep word
if {[dict exists $options keep]} {
  set_dont_touch [get_cells -hierarchical [dict get $options keep]]
}

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out/stages

# ============================================================================
# Reports
# ============================================================================

report_results                > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 200 > $out/paths.txt
report_cell_usage -flat       > $out/cells.txt
write_register_record -flat $out/registers.tsv

# ============================================================================
# Unconstrained ports
# ============================================================================

# A port bit that is read or driven by logic but has no timed path lacks a
# delay. Clocks, the held mode select and tied outputs have none.
set untimed {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq "scan_en" || [get_property $port slack_max] < 1e29} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  set others [get_pins -quiet -of_objects $net]
  if {![llength $others]} {
    continue
  }
  set tied 0
  foreach pin $others {
    if {[string match TIE* [get_property [$pin instance] ref_name]]} {
      set tied 1
    }
  }
  if {!$tied} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  puts stderr "synth.tcl: ports without a timed path: $untimed"
  exit 1
}

write_netlist -flat -paths $out/lif.v
