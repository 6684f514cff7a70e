# ----------------------------------------------------------------------------
# eq.tcl    Equivalence check of a netlist against the RTL
# ----------------------------------------------------------------------------

# Command words, key=value
set options [dict create]
foreach word $argv {
  set at [string first = $word]
  dict set options [string range $word 0 [expr {$at - 1}]] [string range $word [expr {$at + 1}] end]
}

proc fail {text} {
  puts stderr "eq.tcl: $text"
  exit 1
}

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level down
file mkdir [dict get $options out]
set run [file normalize [dict get $options out]]
set inputs $run/in
file delete -force $inputs
file mkdir $inputs

# ============================================================================
# Reference
# ============================================================================

set libs [dict get $options libs]
set command [list {*}[dict get $options synth] ref --top lif_top --remove-port scan_out \
  --findings $inputs/ref.findings -o $inputs/ref.v]
foreach lib $libs {
  lappend command --lib $lib
}
if {[dict exists $options defines]} {
  foreach define [split [dict get $options defines] ,] {
    if {$define ne ""} {
      lappend command -D $define
    }
  }
}
lappend command -f [dict get $options files]
if {[catch {exec {*}$command >& $run/ref.log}]} {
  fail "the reference was not written, see $run/ref.log"
}

# ============================================================================
# Netlist
# ============================================================================

# The scan outputs leave the port list and stay as plain wires, so their
# drivers dangle and the chains are compared in no output
set netlist [dict get $options netlist]
if {![file exists $netlist]} {
  fail "no netlist $netlist"
}
set source [open $netlist]
set text [read $source]
close $source

if {![regexp -indices {module\s+lif_top\s*\([^;]*;} $text header]} {
  fail "no module lif_top in $netlist"
}
set ports [string range $text {*}$header]
set kept [regsub {,\s*scan_out(?=[\s)])} $ports {} ports]
set declared [regsub {(^|\n)(\s*)output\s+\[7:0\]\s+scan_out\s*;} $text "\\1\\2wire \[7:0\] scan_out;" text]
if {!$kept || !$declared} {
  fail "scan_out is not a port of lif_top in $netlist"
}
regexp -indices {module\s+lif_top\s*\([^;]*;} $text header
set text [string replace $text {*}$header $ports]

set copy [open $inputs/lif.v w]
puts -nonewline $copy $text
close $copy

# ============================================================================
# Hints
# ============================================================================

set hints [dict get $options hints]
if {![file isdirectory $hints]} {
  fail "no synthesis stages in $hints"
}
file copy $hints $inputs/stages

# ============================================================================
# Job
# ============================================================================

file copy -force [file join [file dirname [info script]] lif_eq.yaml] $run/lif.yaml
set job [open $run/lif.yaml a]
puts $job "liberty_files:"
foreach lib $libs {
  puts $job "  - '$lib'"
}
puts $job "hints: \['in/stages'\]"
puts $job "threads: [dict get $options threads]"
close $job

# ============================================================================
# Check
# ============================================================================

# Only exit 0 is a proof; 2 is no answer and fails like a difference
cd $run
set code 0
if {[catch {exec {*}[dict get $options eq] --config lif.yaml >& eq.log}]} {
  set code [lindex $::errorCode 2]
}
set log [open eq.log]
foreach line [split [read $log] \n] {
  if {[string match *Verdict:* $line]} {
    puts $line
  }
}
close $log
if {$code != 0} {
  fail "not proved (exit $code), see $run/eq.log"
}
