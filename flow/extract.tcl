# ----------------------------------------------------------------------------
# extract.tcl    Parasitics of a routed DEF for the ECO and hand-off
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

foreach lef $lef_files {
  read_lef $lef
}
read_def [require_env DEF]

# The technology LEF gives its cut layers no resistance, so every via
# would be extracted as a short. Each cut takes the platform's value from
# its RC settings, in ohms.
set rc_channel [open $rc_file]
foreach line [split [read $rc_channel] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_channel

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
write_spef [require_env SPEF]
