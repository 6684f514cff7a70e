# ----------------------------------------------------------------------------
# common.tcl    Procedures shared by the layout stages
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# ============================================================================
# Libraries
# ============================================================================

proc read_libraries {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
  foreach lib $::slow_lib_files {
    read_liberty $lib
  }
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

# ============================================================================
# Units
# ============================================================================

proc dbu {microns} {
  set block [ord::get_db_block]
  return [expr {round($microns * [$block getDbUnitsPerMicron])}]
}

proc um {dbu_value} {
  set block [ord::get_db_block]
  return [expr {double($dbu_value) / [$block getDbUnitsPerMicron]}]
}

# ============================================================================
# Scan cells
# ============================================================================

# Name of the scan twin of a plain flop master, or "" if it has none
proc scan_twin_name {master_name} {
  if {![regexp {^([^_]+)(_ASAP7_75t_\w+)$} $master_name -> cell suffix]} {
    return ""
  }
  if {![dict exists $::scan_twins $cell]} {
    return ""
  }
  return "[dict get $::scan_twins $cell]$suffix"
}

# Instance name as written in the netlist, without the database's escapes
proc plain_name {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

proc is_sync_flop {inst_name} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern [plain_name $inst_name]]} {
      return 1
    }
  }
  return 0
}

proc is_flop_master {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

# ============================================================================
# Macros
# ============================================================================

# Instances of one macro master, sorted by name
proc macros_of {master_name} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc inst_box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
