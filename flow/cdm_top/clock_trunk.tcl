set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] clock_cells.tcl]

# Buffers along a path of points, at most step apart and on every point.
# A segment listed in jumps gets no buffer between its ends, because it
# crosses a partition. Returns the net at each point.
proc trunk_chain {master prefix points jumps step net_in} {
  set net $net_in
  set nets [list $net]
  lassign [lindex $points 0] x y
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set pieces [expr {$index in $jumps ? 1 : max(1, int(ceil($length / $step - 1e-6)))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      set fraction [expr {double($piece) / $pieces}]
      set net [trunk_cell $master ${prefix}_${index}_$piece [expr {$x + ($next_x - $x) * $fraction}] \
        [expr {$y + ($next_y - $y) * $fraction}] $net]
    }
    lappend nets $net
    lassign [lindex $points $index] x y
  }
  return $nets
}

# GEOMETRY
set core [$block getCoreArea]
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "cdm_rx"} { lappend partitions $inst }
  if {[string match RM_IHPSG13_* $master]} { lappend srams $inst }
}
if {[llength $partitions] != 4} { utl::error FLW 21 "clock trunk: expected four partitions, found [llength $partitions]" }

# The top arm holds the two highest partitions, the right arm the others.
set partitions [lsort -command {apply {{a b} {
  expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
}}} $partitions]
set top_arm [lsort -command {apply {{a b} { expr {[[$b getBBox] xMin] - [[$a getBBox] xMin]} }}} [lrange $partitions 0 1]]
set right_arm [lrange $partitions 2 3]
lassign $top_arm near_top far_top
lassign $right_arm near_right far_right

proc partition_clock {inst} {
  return [trunk_centre [[$inst findITerm clk] getBBox]]
}

set top_edge [trunk_um [[$near_top getBBox] yMax]]
set lane_top [expr {($top_edge + [trunk_um [$core yMax]]) / 2}]
set lane_channel [expr {([trunk_um [[$far_right getBBox] yMax]] + [trunk_um [[$near_right getBBox] yMin]]) / 2}]
set lane_near_right [expr {[trunk_um [[$near_right getBBox] yMax]] + 10.0}]
set sram_left [trunk_um [tcl::mathfunc::min {*}[lmap sram $srams { [$sram getBBox] xMin }]]]
set sram_bottom [trunk_um [tcl::mathfunc::min {*}[lmap sram $srams { [$sram getBBox] yMin }]]]
set lane_strip [expr {([trunk_um [[$near_top getBBox] xMax]] + $sram_left - $::env(MACRO_HALO)) / 2}]
set lane_elbow [expr {([trunk_um [[$near_right getBBox] yMax]] + $sram_bottom - $::env(MACRO_HALO)) / 2}]

lassign [trunk_centre [[$block findBTerm clk] getBBox]] port_x port_y
lassign [partition_clock $near_top] near_top_x near_top_y
lassign [partition_clock $far_top] far_top_x far_top_y
lassign [partition_clock $near_right] near_right_x near_right_y
lassign [partition_clock $far_right] far_right_x far_right_y

# SINKS
# Every clk load of the top moves to the elbow's own net, which the tree
# builder takes. The partitions get the trunk's taps.
set clock [$block findNet clk]
set top_sinks {}
set sink_x 0.0
set sink_y 0.0
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq "cdm_rx"} continue
  lappend top_sinks $iterm
  lassign [trunk_centre [$inst getBBox]] x y
  set sink_x [expr {$sink_x + $x}]
  set sink_y [expr {$sink_y + $y}]
}
set sink_x [expr {$sink_x / [llength $top_sinks]}]
set sink_y [expr {$sink_y / [llength $top_sinks]}]
puts [format "Clock trunk: %d top sinks centred at %.1f %.1f" [llength $top_sinks] $sink_x $sink_y]

# TRUNK
# The top arm's branch runs in the top margin. The right arm's branch runs
# down the elbow's logic strip beside the packer SRAMs and below them to
# u_rx2's pin, and reaches u_rx3 over u_rx2 in one span.
set buffer [$db findMaster sg13g2_buf_16]
set step 500.0
set root_net [trunk_cell $buffer clk_trunk_root $port_x $lane_top $clock]

set top_points [list [list $port_x $lane_top] [list $near_top_x $lane_top] [list $far_top_x $lane_top]]
set top_nets [trunk_chain $buffer clk_trunk_top $top_points {} $step $root_net]

set right_points [list [list $port_x $lane_top] [list $lane_strip $lane_top] [list $lane_strip $lane_elbow] \
  [list $near_right_x $lane_elbow] [list $near_right_x $lane_near_right] [list $far_right_x $lane_channel]]
set right_nets [trunk_chain $buffer clk_trunk_right $right_points {5} $step $root_net]

# TAPS
# A buffer beside each partition's clock pin, and one at the centre of the
# elbow's sinks that the tree builder starts from.
set taps {}
foreach {inst source} [list $near_top [lindex $top_nets 1] $far_top [lindex $top_nets 2] \
                            $near_right [lindex $right_nets 4] $far_right [lindex $right_nets 5]] {
  lassign [partition_clock $inst] x y
  set name clk_trunk_tap_[$inst getName]
  [$inst findITerm clk] connect [trunk_cell $buffer $name $x [expr {$y + 4.0}] $source]
  dict set taps [$inst getName] [list [$block findInst $name] [get_pins [$inst getName]/clk]]
}
# The clock gates take a tap of their own, so that their registers, which
# lie a gate and a tree further down, can be clocked with the others.
set gate_sinks {}
set sram_sinks {}
set register_sinks {}
foreach iterm $top_sinks {
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match sg13g2_*lgcp_* $master]} {
    lappend gate_sinks $iterm
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend sram_sinks $iterm
  } else {
    lappend register_sinks $iterm
  }
}
set elbow_net [trunk_cell $buffer clk_trunk_tap_elbow $sink_x $sink_y [lindex $right_nets 2]]
foreach iterm $register_sinks { $iterm connect $elbow_net }
$elbow_net rename clk_elbow
set elbow_tap [$block findInst clk_trunk_tap_elbow]
set gate_net [trunk_cell $buffer clk_trunk_tap_gates $sink_x [expr {$sink_y - 8.0}] [lindex $right_nets 2]]
foreach iterm $gate_sinks { $iterm connect $gate_net }
$gate_net rename clk_elbow_gates

# The packer SRAMs are clocked ahead of their capture registers, because the
# 512x64 read leaves little of the period. They sit on a tap of their own in
# the packer's channel.
set srams [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $srams]
set lane_packer [expr {([trunk_um [[[lindex $srams 0] getBBox] yMax]] + [trunk_um [[[lindex $srams 1] getBBox] yMin]]) / 2}]
lassign [trunk_centre [[lindex $srams 0] getBBox]] packer_x
set sram_net [trunk_cell $buffer clk_trunk_tap_packer $packer_x $lane_packer [lindex $right_nets 2]]
foreach iterm $sram_sinks { $iterm connect $sram_net }
$sram_net rename clk_packer
set sram_early 0.5

# Gated branches get a tree only where the tree builder is given their nets,
# so the gates' input and output nets join the nets that CTS_ARGS names.
set gated {}
set gated_registers {}
foreach iterm $gate_sinks {
  set net [[[$iterm getInst] findITerm GCLK] getNet]
  lappend gated [$net getName]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { lappend gated_registers [[$load getInst] getName] }
  }
}
set cts_args $::env(CTS_ARGS)
set index [expr {[lsearch -exact $cts_args -clk_nets] + 1}]
lset cts_args $index [concat [lindex $cts_args $index] clk_elbow_gates $gated]
set ::env(CTS_ARGS) $cts_args
puts "Clock trunk: [llength $gate_sinks] clock gates on their own tap, [llength $gated_registers] registers behind them"

global_connect
detailed_placement
estimate_parasitics -placement

# BALANCE
# The partitions' registers follow their clock pin by the latency of the
# partition's own tree, which its slow timing view gives. A trial of the
# elbow's tree gives its mean latency from the tap's input.
proc partition_latency {libs} {
  foreach lib $libs {
    if {![string match *cdm_rx*_slow.lib $lib]} continue
    set file [open $lib]
    set text [read $file]
    close $file
    if {[regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"} $text -> values]} {
      return [lindex [split $values ,] 0]
    }
  }
  utl::error FLW 22 "clock trunk: no max_clock_tree_path in the partition's slow view"
}
set partition_latency [partition_latency $::env(ADDITIONAL_SLOW_LIBS)]

# Mean late clock arrival of the top's registers, those behind the gates
# (listed) or the others
proc top_register_latency {names behind} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -rise_clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq "cdm_rx" || [string match RM_* $master]} continue
    if {([dict exists $names [get_full_name $cell]]) != $behind} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set gated_names [dict create {*}[concat {*}[lmap name $gated_registers { list $name 1 }]]]
set elbow_input [get_pins clk_trunk_tap_elbow/A]
set gate_input [get_pins clk_trunk_tap_gates/A]
begin_trial
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
set elbow_latency [expr {[top_register_latency $gated_names 0] - [get_property $elbow_input arrival_max_rise]}]
set gate_latency [expr {[top_register_latency $gated_names 1] - [get_property $gate_input arrival_max_rise]}]
end_trial -undo
estimate_parasitics -placement

set pin_target [expr {max([get_property $elbow_input arrival_max_rise] + $elbow_latency,
                          [get_property $gate_input arrival_max_rise] + $gate_latency) - $partition_latency}]
dict for {name tap} $taps {
  set pin_target [expr {max($pin_target, [get_property [lindex $tap 1] arrival_max_rise])}]
}
puts [format "Clock trunk: partition tree %.3f ns, elbow tree %.3f ns, behind gates %.3f ns, partition pins at %.3f ns" \
  $partition_latency $elbow_latency $gate_latency $pin_target]
dict for {name tap} $taps {
  puts [format "Clock trunk: %s pin at %.3f ns" $name [get_property [lindex $tap 1] arrival_max_rise]]
}

# Delay cells ahead of each tap's buffer bring it to its target
set delays [lmap name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} { $db findMaster $name }]
dict for {name tap} $taps {
  lassign $tap inst pin
  set arrival [trunk_delay $inst $pin $pin_target $delays]
  puts [format "Clock trunk: %s pin at %.3f ns after delay" $name $arrival]
}
set sram_pin [get_pins [[[lindex $sram_sinks 0] getInst] getName]/[[[lindex $sram_sinks 0] getMTerm] getName]]
foreach {inst probe latency} [list $elbow_tap $elbow_input $elbow_latency \
                                  [$block findInst clk_trunk_tap_gates] $gate_input $gate_latency \
                                  [$block findInst clk_trunk_tap_packer] $sram_pin $sram_early] {
  set target [expr {$pin_target + $partition_latency - $latency}]
  set arrival [trunk_delay $inst $probe $target $delays]
  puts [format "Clock trunk: %s input at %.3f ns for %.3f" [$inst getName] $arrival $target]
}

# The later steps resize and remove buffers that they did not place.
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

global_connect
detailed_placement
