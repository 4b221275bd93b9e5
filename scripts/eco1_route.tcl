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
# Trials, the repair's price and the kinds of repair come from the layout
# tool's hooks (ECO_HOOKS)
source $::env(ECO_HOOKS)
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
eco_speed_price 20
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
  set before [cell_places]
  set before_nets [net_pin_lists]
  foreach inst $::release_cells { $inst setDoNotTouch 1 }

  remove_fillers
  global_route -start_incremental
  # Slew and load first, on every net but the clock's: the router's detours
  # load release nets too. Release cells that this moved, or resized beyond
  # their place, are put back.
  foreach inst $::release_cells { $inst setDoNotTouch 0 }
  eco_keep_logic 1
  repair_design
  eco_keep_logic 0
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
    eco_repair_hold_misses $::hold_target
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
  eco_trial_begin
  if {[catch {round $number} error]} {
    eco_trial_undo
    report_line "round $number failed ($error) and was taken back"
    slacks "after round $number taken back"
    break
  }
  set hold_after [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
  if {([worst_slack -max -corner slow] < $worst && [total_negative_slack -max -corner slow] < $total
       && [llength [overloaded_nets]] >= $overloaded) || ($hold_after < 0 && $hold_after < $hold)} {
    eco_trial_undo
    report_line "round $number taken back"
    slacks "after round $number taken back"
    break
  }
  eco_trial_keep
  set kept $number
}
set last_spef round$kept

# CLOCK PARENTS
# A copied leaf buffer loads its parent net, and every leaf below that parent
# is clocked later. Three one-flop copies on the parent of the packer's
# latest leaf made the release's latest register 0.094 ns later and the flat
# skew 0.723 ns against 0.7 (run R21 a); the placement's estimates of the
# routed tree could not tell that parent from others (runs R21 b to l), and
# its driver has no room for a stronger cell (run R21 m). So, once routed:
# where the latest register of the core clock sits below a net that drives
# copies, the flops of its copies that clock one or two are hung on release
# leaves nearby that arrive earlier and those copies removed; else its
# copies are merged into the one with the most flops; else a copy is fed
# from another net of the tree that arrives a little earlier, or from the
# nearest net with room that is not above the latest register (run R23), or
# from the net above. Each step
# is a trial with its nets routed again, kept only if that register comes
# earlier, no clock pin is over its slew limit, hold stays at least as good
# and setup at least as good or above half the repair's target (the
# sign-off read run R21 a's setup 0.036 ns better than this stage's timer;
# run R21 o's merge, which cost 0.040 ns of the stage's setup, was taken back
# at the full target), up to four steps.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ($name eq "A" || $name eq "CLK")} { return [$iterm getNet] }
  }
  return ""
}
proc copies_on {net} {
  set copies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match eco1_clock_leaf_* [[$iterm getInst] getName]]} { lappend copies [$iterm getInst] }
  }
  return $copies
}
proc copied_net_above {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL" && $net ne ""} {incr depth} {
    if {[llength [copies_on $net]]} { return $net }
    set driver [clock_driver $net]
    if {$driver eq "" || [[$driver getMaster] isBlock]} break
    set net [clock_input $driver]
  }
  return ""
}
proc latest_register {} {
  set latest ""
  foreach pin [all_registers -edge_triggered -rise_clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]} continue
    set value [get_property $pin arrival_max_rise]
    if {$latest eq "" || $value > [lindex $latest 0]} { set latest [list $value $pin] }
  }
  return $latest
}
proc flops_of {copy} {
  set out [[$copy findITerm X] getNet]
  lmap iterm [$out getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
# Merges the copies on net into the one with the most flops, as far as it
# has room; returns what it did.
proc merge_copies {net} {
  set copies [lsort -integer -decreasing -index 0 [lmap copy [copies_on $net] { list [llength [flops_of $copy]] $copy }]]
  set keeper [lindex $copies 0 1]
  set target [[$keeper findITerm X] getNet]
  set merged {}
  foreach entry [lrange $copies 1 end] {
    set copy [lindex $entry 1]
    set flops [flops_of $copy]
    if {[llength [flops_of $keeper]] + [llength $flops] > $::fanout_limit} continue
    set out [[$copy findITerm X] getNet]
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $target
    }
    lappend merged [$copy getName]
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $out
  }
  if {![llength $merged]} { return "" }
  return "[join $merged {, }] merged into [$keeper getName]"
}
# Hangs the flops of the copies on net that clock one or two flops on
# release leaf nets with room within 300 um, each on one whose driver is
# clocked 0.05 to 0.35 ns before latest and that is not below net, and
# removes a copy left without flops; returns what it did. (Leaves clocked
# earlier than that, which feed clock gates, cost 0.07 ns of hold, run R21 q;
# within 200 um and 0.25 ns, one of three copies found leaves, run R21 r.)
proc rehang_flops {net latest} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set below {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { dict set below [[[$iterm getInst] findITerm X] getNet] 1 }
  }
  set leaves {}
  foreach leaf [$block getNets] {
    if {![string match clknet_leaf_*_clk [$leaf getName]] || [dict exists $below $leaf]} continue
    set driver [clock_driver $leaf]
    if {$driver eq ""} continue
    set pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$driver getName]]] -filter "direction == output"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest - 0.05 || $arrival < $latest - 0.35} continue
    lappend leaves $leaf $driver
  }
  set moved {}
  foreach copy [copies_on $net] {
    set flops [flops_of $copy]
    if {[llength $flops] > 2} continue
    set places {}
    foreach iterm $flops {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach {leaf driver} $leaves {
        if {[llength [$leaf getITerms]] - 1 + [llength [lsearch -all -exact $places $leaf]] >= $::fanout_limit} continue
        lassign [$driver getLocation] lx ly
        set gap [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$gap <= 300 * $dbu && ($best eq "" || $gap < $best_gap)} {
          set best $leaf
          set best_gap $gap
        }
      }
      if {$best eq ""} break
      lappend places $best
    }
    if {[llength $places] < [llength $flops]} continue
    foreach iterm $flops leaf $places {
      $iterm disconnect
      $iterm connect $leaf
    }
    set out [[$copy findITerm X] getNet]
    lappend moved "[$copy getName] ([join [lmap leaf $places { $leaf getName }] {, }])"
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $out
  }
  if {![llength $moved]} { return "" }
  return "flops of [join $moved {; }] hung on release leaves"
}
# The copy on net with the fewest flops
proc fewest_copy {net} {
  lindex [lsort -integer -index 0 [lmap copy [copies_on $net] { list [llength [flops_of $copy]] $copy }]] 0 1
}
proc driver_arrival {driver} {
  get_property [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$driver getName]]] -filter "direction == output"] arrival_max_rise
}
# Feeds the copy on net with the fewest flops from the nearest other net of
# the tree within 300 um that has room and that the command accept takes
# ({*}$accept NET DRIVER ARRIVAL HERE, with the arrivals at the outputs of
# the other net's driver and of net's); returns what it did.
proc feed_nearest {net accept} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set copy [fewest_copy $net]
  set here [driver_arrival [clock_driver $net]]
  lassign [$copy getLocation] x y
  set best ""
  foreach other [$block getNets] {
    if {$other eq $net || [$other getSigType] ne "CLOCK" || [llength [$other getITerms]] - 1 >= $::fanout_limit} continue
    set driver [clock_driver $other]
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    set arrival [driver_arrival $driver]
    if {![{*}$accept $other $driver $arrival $here]} continue
    lassign [$driver getLocation] dx dy
    set gap [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$gap <= 300 * $dbu && ($best eq "" || $gap < $best_gap)} {
      set best $other
      set best_gap $gap
    }
  }
  if {$best eq ""} { return "" }
  [$copy findITerm A] disconnect
  [$copy findITerm A] connect $best
  return [format "%s fed from %s, %.1f um away" [$copy getName] [$best getName] [expr {$best_gap / double($dbu)}]]
}
# Feeds the copy on net with the fewest flops from another net of the tree
# that drives leaf buffers, has room, lies within 300 um and arrives 0.02 to
# 0.15 ns before net; returns what it did.
proc reparent_copy {net} {
  feed_nearest $net {apply {{other driver arrival here} {
    set leaves 0
    foreach iterm [$other getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} { incr leaves }
    }
    expr {$leaves && $arrival <= $here - 0.02 && $arrival >= $here - 0.15}
  }}}
}
# Feeds the copy on net with the fewest flops from the nearest other net of
# the tree within 300 um that has room, is not above the latest register and
# arrives earlier than net, by less than span_limit less 0.1 ns; returns what
# it did. The release's nets with room near the packer's latest leaf are a
# level or more higher in the tree (the nearest, 49 um away, arrived so early
# that hold and setup broke), and the trial keeps the change only if the
# copy's flops stay within span_limit of the latest register.
proc feed_from_side {net pin} {
  # The nets above the latest register
  set above {}
  set current [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 40 && $current ne "NULL" && $current ne ""} {incr depth} {
    dict set above [$current getName] 1
    set driver [clock_driver $current]
    if {$driver eq "" || [[$driver getMaster] isBlock]} break
    set current [clock_input $driver]
  }
  set copy [fewest_copy $net]
  set done [feed_nearest $net [list apply {{above other driver arrival here} {
    expr {![dict exists $above [$other getName]] && ![string match eco1_* [$driver getName]]
          && $arrival < $here && $arrival >= $here - ($::span_limit - 0.1)}
  }} $above]]
  if {$done ne ""} { set ::fed_copy $copy }
  return $done
}
# Feeds the one copy on net from the net above its driver
proc lift_copy {net} {
  set copy [lindex [copies_on $net] 0]
  set above [clock_input [clock_driver $net]]
  if {$above eq "" || $above eq "NULL"} { return "" }
  [$copy findITerm A] disconnect
  [$copy findITerm A] connect $above
  return "[$copy getName] fed from [$above getName]"
}
set fanout_limit 8
set span_limit 0.6
set fed_copy ""
set last_spef round$kept
# One change as a trial: kept, or taken back with its wiring; returns 1 if kept
proc clock_trial {action net latest pin} {
  set block [ord::get_db_block]
  set worst [worst_slack -max -corner slow]
  set hold [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
  set before [cell_places]
  set before_nets [net_pin_lists]
  # The clock nets are held from the repair (dont_touch); the step changes
  # them on purpose.
  set clock_nets {}
  foreach other [$block getNets] {
    if {[$other getSigType] eq "CLOCK"} { lappend clock_nets $other }
  }
  eco_trial_begin
  foreach other $clock_nets { $other setDoNotTouch 0 }
  global_route -start_incremental
  set done [switch $action {
    rehang { rehang_flops $net $latest }
    merge { expr {[llength [copies_on $net]] > 1 ? [merge_copies $net] : ""} }
    reparent { reparent_copy $net }
    side { feed_from_side $net $pin }
    lift { lift_copy $net }
  }]
  if {$done eq ""} {
    foreach other $clock_nets { $other setDoNotTouch 1 }
    eco_trial_undo
    return 0
  }
  set touched [touched_nets $before $before_nets]
  foreach other $touched {
    set wire [$other getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  foreach other [$block getNets] {
    if {[$other getSigType] eq "CLOCK"} { $other setDoNotTouch 1 }
  }
  global_route -end_incremental
  route_until_clean $::out/route_drc.rpt
  set name clock[incr ::clock_trials]
  extract $name
  set after [get_property $pin arrival_max_rise]
  # The change may not make another register the latest, and the flops of a
  # copy fed from the side stay within span_limit of the latest register at
  # both corners, so that they cannot set the skew.
  set overall [lindex [latest_register] 0]
  set early_flops 0
  if {$::fed_copy ne ""} {
    foreach iterm [flops_of $::fed_copy] {
      set flop_pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]] -filter "name == CLK"]
      if {$overall - [get_property $flop_pin arrival_max_rise] > $::span_limit
          || [get_property $pin arrival_min_rise] - [get_property $flop_pin arrival_min_rise] > $::span_limit} { incr early_flops }
    }
    set ::fed_copy ""
  }
  set hold_after [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
  set line [format "clock parents: %s above %s, %.3f to %.3f ns (latest register %.3f, %d flops out of span); setup %.3f to %.3f, hold %.3f to %.3f, %d nets routed again" \
    $done [get_full_name $pin] $latest $after $overall $early_flops $worst [worst_slack -max -corner slow] $hold $hold_after [llength $touched]]
  if {$after >= $latest || $overall >= $latest || $early_flops || [worst_slack -max -corner slow] < min($worst, $::setup_target / 2)
      || $hold_after < min($hold, $::hold_target) || [clock_slew_violators]} {
    eco_trial_undo
    report_line "$line; taken back"
    read_spef -corner slow $::out/${::last_spef}_slow.spef
    read_spef -corner fast $::out/${::last_spef}_fast.spef
    return 0
  }
  eco_trial_keep
  report_line $line
  set ::last_spef $name
  return 1
}
set clock_trials 0
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  lassign [latest_register] latest pin
  set net [copied_net_above $pin]
  if {$net eq ""} {
    report_line [format "clock parents: no copy above the latest register %s (%.3f ns)" [get_full_name $pin] $latest]
    break
  }
  set kept_one 0
  foreach action {rehang merge reparent side lift} {
    if {[clock_trial $action $net $latest $pin]} {
      set kept_one 1
      break
    }
  }
  if {!$kept_one} {
    report_line "clock parents: no change above [get_full_name $pin] kept"
    break
  }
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
file copy -force $out/$last_spef.spef $out/final.spef
close $summary
