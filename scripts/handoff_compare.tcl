# Times a routed level under its own constraint file or under the written
# hand-off file, one session each, and gives the worst setup and hold slack of
# every port group of its sign-off configuration at each corner. The hand-off
# session then compares both and fails on a difference above 1 ps.

set level $::env(COMPARE_LEVEL)
set mode $::env(COMPARE_MODE)
set side $::env(COMPARE_SIDE)
set corners $::env(COMPARE_CORNERS)
set out $::env(COMPARE_DIR)
file mkdir $out
set tag ${level}_${mode}_[join $corners _]
set tolerance 0.001

# PORT GROUPS
source [file join [file dirname [info script]] port_figures.tcl]

# DESIGN
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(COMPARE_[string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
}
read_db $::env(COMPARE_ODB)
set clock_ports [lmap port [get_ports -quiet {clk hclk}] { get_full_name $port }]

# PARASITICS
source [file join [file dirname [info script]] scaled_spef.tcl]

foreach corner $corners {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set spef($corner) [scaled_spef $::env(COMPARE_SPEF) $scale $out/${tag}_${side}_$corner.spef]
  read_spef -corner $corner $spef($corner)
}

# CONSTRAINTS
# The own file is read as the sign-off reads it. The hand-off file is read
# alone, with nothing of the helper loaded.
set ::clock_tree_built 1
if {$side eq "own"} {
  unset -nocomplain ::env(SCAN_EN_FREE) ::env(NO_PORT_DRIVERS)
  set ::env(SIGNOFF_MODE) $mode
  read_sdc constraints/$level/$mode.sdc
} else {
  if {![file readable $::env(COMPARE_HANDOFF)]} { error "compare: missing $::env(COMPARE_HANDOFF)" }
  read_sdc $::env(COMPARE_HANDOFF)
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef($corner)
  file delete $spef($corner)
}

# SLACK PER GROUP
# The worst path from a group's inputs or to its outputs, in every path group
proc group_slack {direction ports delay corner} {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable text {
    report_checks $ends $ports -path_delay $delay -corner $corner -format end -digits 6
  }
  set slacks [lmap {whole slack} [regexp -all -inline {(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $text] { set slack }]
  if {![llength $slacks]} { return "" }
  tcl::mathfunc::min {*}$slacks
}

set figures {}
set grouped {}
foreach entry [mode_entries signoff/$level.toml $mode] {
  set patterns [dict get $entry name]
  foreach direction {input output} {
    if {![dict exists $entry ${direction}_ns]} continue
    set ports {}
    foreach port [get_ports -filter "direction == $direction" *] {
      set name [get_full_name $port]
      if {$name ni $clock_ports && [matches $patterns $name]} {
        lappend ports $port
        lappend grouped $name
      }
    }
    if {![llength $ports]} { error "compare: no $direction port matches [join $patterns ,]" }
    foreach corner $corners {
      set setup [group_slack $direction $ports max $corner]
      set hold [group_slack $direction $ports min $corner]
      lappend figures [list $corner [join $patterns ,] $direction [llength $ports] $setup $hold]
    }
  }
}
if {![llength $figures]} { error "compare: no port group of $level in mode $mode" }

# Ports that no group of this mode names are compared together.
foreach direction {input output} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ni $grouped} { lappend ports $port }
  }
  if {![llength $ports]} continue
  foreach corner $corners {
    set setup [group_slack $direction $ports max $corner]
    set hold [group_slack $direction $ports min $corner]
    lappend figures [list $corner (other) $direction [llength $ports] $setup $hold]
  }
}

write_figures $out/${tag}_$side.txt $figures
if {$side eq "own"} {
  puts "COMPARE $level $mode: own figures of [llength $figures] groups and corners written"
  exit 0
}

# COMPARISON
set own [read_figures $out/${tag}_own.txt]
if {[llength $own] != [llength $figures]} { error "compare: [llength $own] groups timed with the own file, [llength $figures] with the hand-off" }

proc show {value} {
  if {$value eq ""} { return "-" }
  format %.4f $value
}

proc gap {a b} {
  if {$a eq "" || $b eq ""} { return "" }
  expr {$b - $a}
}

set faults 0
puts "\nCOMPARE $level $mode, corners $corners: worst slack per port group (ns), own file against the hand-off"
puts [format "%-5s %-28s %-6s %5s %9s %9s %8s %9s %9s %8s  %s" corner group dir ports setup hand-off diff hold hand-off diff verdict]
foreach row $own other $figures {
  lassign $row corner group direction count setup hold
  lassign $other other_corner other_group other_direction other_count other_setup other_hold
  if {[lrange $row 0 3] ne [lrange $other 0 3]} { error "compare: groups differ ($row against $other)" }
  set setup_gap [gap $setup $other_setup]
  set hold_gap [gap $hold $other_hold]
  set verdict PASS
  foreach a [list $setup $hold] b [list $other_setup $other_hold] gap [list $setup_gap $hold_gap] {
    if {($a eq "") != ($b eq "") || ($gap ne "" && abs($gap) > $tolerance)} { set verdict FAIL }
  }
  # A hold check that an exception removes is missing under both files alike.
  if {($setup eq "" && $hold eq "") || ($other_setup eq "" && $other_hold eq "")} { set verdict "FAIL no path" }
  if {$verdict ne "PASS"} { incr faults }
  if {[string length $group] > 28} { set group "[string range $group 0 24]..." }
  puts [format "%-5s %-28s %-6s %5d %9s %9s %8s %9s %9s %8s  %s" $corner $group $direction $count [show $setup] [show $other_setup] \
    [show $setup_gap] [show $hold] [show $other_hold] [show $hold_gap] $verdict]
}
puts "COMPARE $level $mode: $faults of [llength $figures] groups and corners differ or have no path"
if {$faults} { error "compare: $faults port groups of $level $mode differ or have no path" }
