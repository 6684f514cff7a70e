# ----------------------------------------------------------------------------
# 2_scan.tcl    Swap the flops for scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

set_thread_count $thread_count
read_libraries
read_db $build_dir/1_floorplan.odb
read_sdc [require_env SDC]

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net on port $scan_enable_port"
}

# ============================================================================
# Swap
# ============================================================================

# The scan twin has the plain flop's pins and adds SE and SI. SE goes to the
# enable now, SI stays open until the chains are stitched by location.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop_master $master]} {
    continue
  }
  set name [$inst getName]
  if {[is_sync_flop $name]} {
    lappend kept $name
    continue
  }
  set twin_name [scan_twin_name [$master getName]]
  if {$twin_name eq ""} {
    error "flop $name ([$master getName]) has no scan twin"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan twin $twin_name is not in the libraries"
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "Swapped $swapped flops for scan flops"
puts "Kept [llength $kept] synchronizer flops:"
foreach name [lsort -dictionary $kept] {
  puts "  $name"
}
if {$swapped == 0} {
  error "no flop was swapped"
}

# ============================================================================
# Checkpoint
# ============================================================================

report_design_area
write_db  $build_dir/2_scan.odb
write_def $build_dir/2_scan.def
