# Writes a level's constraints of one mode as a self-contained SDC for the
# hand-off, with every delay, reference pin, case and exception explicit.

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set case_value [dict get {func 0 shift 1} $mode]

# A written file may hold nothing that depends on this machine or session.
proc check_portable {path case_value} {
  if {![file readable $path]} { error "handoff: missing $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set faults {}
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {(^|[;\[])\s*source\s} $line]} { lappend faults "$number: sources a file" }
    if {[regexp {(::)?env\(|\$env\M|getenv|SIGNOFF_|SCAN_EN_FREE|NO_PORT_DRIVERS} $line]} { lappend faults "$number: environment variable" }
    if {[regexp {(^|[\s\{\["'=])/[A-Za-z0-9_.]} $line]} { lappend faults "$number: absolute path" }
    if {[regexp {\m(at_mean_arrival|mean_clock_arrival|clock_arrival)\M} $line]} { lappend faults "$number: helper procedure" }
    if {[regexp {^set_driving_cell .*-library } $line]} { lappend faults "$number: driver from one corner's library" }
  }
  if {![regexp -line {^create_clock } $text]} { lappend faults "no clock" }
  if {![regexp -line "^set_case_analysis $case_value \\\[get_ports \\{scan_en\\}\\\]\$" $text]} {
    lappend faults "scan_en not held at $case_value"
  }
  foreach fault $faults { puts "HANDOFF FAULT $path $fault" }
  if {[llength $faults]} { error "handoff: $path is not self-contained ([llength $faults] faults)" }
  puts "HANDOFF PASS $path"
}

# A file given alone is only checked.
if {[info exists ::env(HANDOFF_CHECK)]} {
  check_portable $::env(HANDOFF_CHECK) $case_value
  exit 0
}

# DESIGN
define_corners slow fast
foreach lib $::env(HANDOFF_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(HANDOFF_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(HANDOFF_ODB)

# PARASITICS
source [file join [file dirname [info script]] scaled_spef.tcl]

set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
set spef_slow [scaled_spef $::env(HANDOFF_SPEF) 1.12 [file rootname $out]_slow.spef]
set spef_fast [scaled_spef $::env(HANDOFF_SPEF) 0.88 [file rootname $out]_fast.spef]

# The parasitics are read ahead of the constraints as well, because the port
# budgets pick their reference register from the clock arrivals. Without them
# the pick at the partition was 28 ps from the mean. Both corners are loaded,
# so that the register is the one nearest the mean at both (within 1 ps at the
# partition). A pick at one corner alone was 13 to 31 ps from the mean at the
# other.
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

# CONSTRAINTS
# As the sign-off reads them: scan_en held by the mode's own case analysis and
# the port drivers in place.
unset -nocomplain ::env(SCAN_EN_FREE) ::env(NO_PORT_DRIVERS)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
file delete $spef_slow $spef_fast

# WRITE AND CHECK
# The writer names the slow library in every set_driving_cell, which no other
# corner has, so that option is taken out and the cell is found by its name.
write_sdc -digits 6 $out
set channel [open $out]
set text [read $channel]
close $channel
set drivers [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "HANDOFF $level $mode: library taken out of $drivers drivers"
check_portable $out $case_value
