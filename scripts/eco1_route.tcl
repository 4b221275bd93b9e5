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
set out $::env(ECO_DIR)
file mkdir $out

proc report_line {text} {
  puts "ECO1 $text"
  puts $::summary "ECO1 $text"
}
set summary [open $out/route_summary.txt w]

# Only the ECO's cells and its repair buffers may be sized or moved.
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

set names [instance_names]
detailed_route -output_drc $out/route_drc.rpt -verbose 1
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

proc route_violations {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

proc slacks {label} {
  report_line [format "%s: setup %.3f, hold %.3f at fast, %.3f at slow, tns %.3f" $label [worst_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow] [total_negative_slack -max -corner slow]]
}

extract round0
slacks "routed, round 0"
report_line "detailed route: [route_violations $out/route_drc.rpt] violations"
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10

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
  repair_timing -setup -setup_margin 0.12
  repair_timing -hold -hold_margin 0.07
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
  detailed_route -output_drc $::out/route_drc.rpt -verbose 1
  report_line "round $number: [route_violations $::out/route_drc.rpt] violations and [prefix_new $names] cells added by detailed routing"
  extract round$number
  slacks "round $number"
}

set setup_target 0.08
set hold_target 0.05
for {set number 1} {$number <= 3} {incr number} {
  if {[worst_slack -max -corner slow] >= $setup_target && [worst_slack -min -corner fast] >= $hold_target
      && [worst_slack -min -corner slow] >= $hold_target} break
  round $number
}
write_db $out/7_route_repaired.odb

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
file copy -force $out/round[expr {$number - 1}].spef $out/final.spef
close $summary
