# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
source $::env(ROUTE_LAYERS)
source [file join [file dirname [info script]] scaled_spef.tcl]
source [file join [file dirname [info script]] eco1_measure.tcl]
source [file join [file dirname [info script]] eco1_size.tcl]
set out $::env(ECO_DIR)
file mkdir $out

proc report_line {text} {
  puts "ECO1 $text"
  puts $::summary "ECO1 $text"
}
set summary [open $out/route_summary.txt w]

# Only the ECO's cells and its repair buffers may be moved or rebuffered by
# the repair; any cell may take a stronger size where it fits in its place.
# Speed is priced higher than the default, since the new logic has no other
# room to gain it in.
set_opt_config -area_per_period 20
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
}
set release_cells {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] && ![string match u_estimator.* [$inst getName]]} { lappend release_cells $inst }
}

# ROUTES
# The placement stage left the wires of every changed net destroyed. Those
# nets get global routes again and are routed in detail with the rest kept.
remove_fillers
global_route -start_incremental
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unwired }
}
report_line "nets to route: $unwired"
global_route -end_incremental -verbose
write_db $out/5_route_global.odb

proc route_violations {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# A call of the router that stops with violations left, because its count no
# longer falls, is followed by another from its wires, up to three in all.
proc route_until_clean {report} {
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $report -verbose 1
    set left [route_violations $report]
    if {!$left} break
    report_line "detailed route call $call left $left violations"
  }
}

set names [instance_names]
route_until_clean $out/route_drc.rpt
report_line "cells added by detailed routing: [prefix_new $names]"
write_db $out/6_routed.odb

# PARASITICS
proc extract {name} {
  set out $::out
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$name.spef
  read_spef -corner slow [scaled_spef $out/$name.spef 1.12 $out/${name}_slow.spef]
  read_spef -corner fast [scaled_spef $out/$name.spef 0.88 $out/${name}_fast.spef]
}

proc slacks {label} {
  report_line [format "%s: setup %.3f, hold %.3f at fast, %.3f at slow, tns %.3f, %d pins over capacitance, %d clock pins over slew" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow] \
    [total_negative_slack -max -corner slow] [llength [capacitance_violators]] [clock_slew_violators]]
}

extract round0
slacks "routed, round 0"
report_line "detailed route: [route_violations $out/route_drc.rpt] violations"
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10

# A release cell goes back to its place, and to its size unless the new
# size fits there.
proc restore_release {cells before} {
  set restored [put_back $cells $before]
  set occupancy [occupancy]
  foreach inst $cells {
    set master [lindex [dict get $before [$inst getName]] 1]
    if {[[$inst getMaster] getName] eq $master || [fits $inst [$inst getMaster] $occupancy]} continue
    replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $master
    incr restored
  }
  return $restored
}

# REPAIR
# A round repairs with the last extraction, places the new and changed cells
# with the release's cells locked, routes the nets of every cell that was
# added, resized or moved, and extracts again. The margins are the release's.
proc round {number} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set before_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set before_nets [$net getName] [net_pins $net] }
  }
  foreach inst $::release_cells { $inst setDoNotTouch 1 }

  remove_fillers
  global_route -start_incremental
  # Slew and load first, on every net but the clock's: the router's detours
  # load release nets too. Release cells that this moved, or resized beyond
  # their place, are put back.
  foreach inst $::release_cells { $inst setDoNotTouch 0 }
  set_opt_config -keep_logic 1
  repair_design
  set_opt_config -keep_logic 0
  report_line "round $number: [restore_release $::release_cells $before] release cells put back after repair_design"
  foreach inst $::release_cells { $inst setDoNotTouch 1 }
  repair_timing -setup -setup_margin 0.12
  foreach inst $::release_cells { $inst setDoNotTouch 0 }
  report_line "round $number: [size_in_place 0.12] cells sized in place for timing, [size_for_load] for load"
  report_line "round $number: [llength [drive_long_nets $::setup_target 0.12 eco1_]] buffers for long nets on paths under the target"
  report_line "round $number: [llength [drive_weak_nets $::setup_target 0.04 0.4 eco1_]] buffers for loaded one-fold drivers on paths under the target"
  report_line "round $number: [llength [drive_overloaded_nets eco1_]] buffers for nets over their load or slew limits"
  foreach inst $::release_cells { $inst setDoNotTouch 1 }
  # Hold repair only where hold misses its target: its padding of ends that
  # meet hold narrowly put 348 buffers into the full elbow in one trial, and
  # the rerouting around them cost far more setup than it guarded.
  if {min([worst_slack -min -corner fast], [worst_slack -min -corner slow]) < $::hold_target} {
    repair_timing -hold -hold_margin $::hold_target -hold_missed_only
  }
  report_line "round $number: [put_back $::release_cells $before] release cells put back"
  foreach inst $::release_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $::release_cells { $inst setPlacementStatus PLACED }
  check_placement

  set renamed 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [string match eco1_* [$inst getName]]} continue
    $inst rename eco1_[$inst getName]
    incr renamed
  }
  set touched {}
  foreach net [touched_nets $before $before_nets] { dict set touched [$net getName] $net }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  report_line "round $number: $renamed repair buffers, [dict size $touched] nets routed again"
  global_route -end_incremental
  set names [instance_names]
  route_until_clean $::out/route_drc.rpt
  report_line "round $number: [route_violations $::out/route_drc.rpt] violations and [prefix_new $names] cells added by detailed routing"
  extract round$number
  slacks "round $number"
}

set setup_target 0.08
set hold_target 0.05
# A round runs as a trial: one that leaves the worst and the total negative
# setup slack worse without mending a net over its limits, or breaks hold, is
# taken back with its wiring, and the repair stops there.
set kept 0
for {set number 1} {$number <= 4} {incr number} {
  set worst [worst_slack -max -corner slow]
  set total [total_negative_slack -max -corner slow]
  set hold [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
  set overloaded [llength [overloaded_nets]]
  if {$worst >= $setup_target && $hold >= $hold_target && !$overloaded} break
  begin_trial
  if {[catch {round $number} error]} {
    end_trial -undo
    report_line "round $number failed ($error) and was taken back"
    slacks "after round $number taken back"
    break
  }
  set hold_after [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
  if {([worst_slack -max -corner slow] < $worst && [total_negative_slack -max -corner slow] < $total
       && [llength [overloaded_nets]] >= $overloaded) || ($hold_after < 0 && $hold_after < $hold)} {
    end_trial -undo
    report_line "round $number taken back"
    slacks "after round $number taken back"
    break
  }
  end_trial -keep
  set kept $number
}
write_db $out/7_route_repaired.odb

# NETS WITHOUT LOADS
report_line "nets without loads taken off: [drop_dangling_nets]"

# ANTENNAS AND FILL
check_antennas -report_file $out/antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} { error "nets left unrouted by the ECO" }
slacks final
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
write_db $::env(ECO_OUT)
write_verilog [file rootname $::env(ECO_OUT)].v
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
file copy -force $out/round$kept.spef $out/final.spef
close $summary
