# Holds a stage's database to the floorplan, scan and timing rules. Every rule
# prints one CHECK line, and scripts/check_slack.py judges them.

# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB)
set stage $::env(STAGE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, so extracted parasitics are
# read first, as the sign-off times them.
source $::env(RC_SCRIPT)
if {[info exists ::env(SPEF_SLOW)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
}
read_sdc $::env(SDC)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
if {![info exists ::env(SPEF_SLOW)]} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc result {name value ok} {
  puts "CHECK $name $value [expr {$ok ? {PASS} : {FAIL}}]"
}

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# TIMING
# An input that drives nothing (an AHB-Lite signal the slave does not read) is
# listed as an unconstrained endpoint. Such ports are named first, so that the
# judge can tell them from real misses.
foreach port [get_ports -filter "direction == input"] {
  set net [[ord::get_db_block] findNet [get_name $port]]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    puts "unloaded_input [get_name $port]"
  }
}
puts "check_setup:"
check_setup -verbose
# Between the tree and the ECO the figures rest on estimates and are shown
# only. Setup is judged at placement, and both at the ECO on extracted
# parasitics.
set judged [expr {$stage in {place eco}}]
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  result setup_slack_$corner [format %.3f $setup] [expr {$setup >= 0 || !$judged}]
  set hold [worst_slack -min -corner $corner]
  result hold_slack_$corner [format %.3f $hold] [expr {$hold >= 0 || $stage ne "eco"}]
}
set tns [total_negative_slack -max -corner slow]
result setup_tns_slow [format %.2f $tns] [expr {$tns >= 0 || !$judged}]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set on_grid [expr {([$box xMin] - [$core xMin]) % round(0.48 * $dbu) == 0 && ([$box yMin] - [$core yMin]) % round(3.78 * $dbu) == 0}]
  set clear 1
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} { set clear 0 }
  }
  result macro_legal:[$inst getName] [$inst getOrient] [expr {$inside && $fixed && $on_grid && $clear}]
}

# Cube banks face each other, bank 0 mirrored, window SRAMs upright along the top edge
if {$::env(LEVEL) eq "cdm_rx"} {
  set bank0 {}
  set bank1 {}
  set windows {}
  foreach inst $macros {
    set name [$inst getName]
    if {[string match *u_bank0* $name]} { set bank0 $inst }
    if {[string match *u_bank1* $name]} { set bank1 $inst }
    if {[string match *u_window* $name]} { lappend windows $inst }
  }
  result bank0_orientation [$bank0 getOrient] [expr {[$bank0 getOrient] eq "MX"}]
  result bank1_orientation [$bank1 getOrient] [expr {[$bank1 getOrient] eq "R0"}]
  result banks_facing [microns [expr {[[$bank1 getBBox] yMin] - [[$bank0 getBBox] yMax]}]] \
    [expr {[[$bank1 getBBox] yMin] > [[$bank0 getBBox] yMax]}]
  set top_reach [expr {round(3.78 * $dbu)}]
  foreach inst $windows {
    set gap [expr {[$core yMax] - [[$inst getBBox] yMax]}]
    result window_at_top:[$inst getName] "[$inst getOrient] [microns $gap]" [expr {[$inst getOrient] eq "R0" && $gap < $top_reach}]
  }
  result window_count [llength $windows] [expr {[llength $windows] == 2}]
}

# KEEP-OUTS AND UTILIZATION
# The top's elbow and channels are held by its own floorplan check.
if {$::env(LEVEL) eq "cdm_rx"} {
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set rings {}
foreach inst $macros {
  set box [$inst getBBox]
  set ring [odb::Rect]
  $ring init [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [[$blockage getBBox] getBox]
    if {[$area xMin] <= [$ring xMin] && [$area yMin] <= [$ring yMin] && [$area xMax] >= [$ring xMax] && [$area yMax] >= [$ring yMax]} { set covered 1 }
  }
  result keepout_blockage:[$inst getName] $::env(MACRO_HALO) $covered
  lappend rings $ring
}
set intruders 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  set box [$inst getBBox]
  foreach ring $rings {
    if {[overlaps $box $ring]} { incr intruders }
  }
}
result keepout_intruders $intruders [expr {$intruders == 0}]

# UTILIZATION
# Standard cells, fill aside, against the core less the SRAMs and their
# keep-outs. The start is 62%, and the tree and repairs may add up to ten points.
set free [expr {[$core dx] * double([$core dy])}]
foreach ring $rings { set free [expr {$free - [$ring dx] * double([$ring dy])}] }
set utilization [expr {$cell_area / $free}]
result utilization [format %.3f $utilization] [expr {$utilization <= 0.72}]
}

# PINS
# Expected edge of each port group, and the part of that edge it may use
proc pin_edge {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}
if {$::env(LEVEL) eq "cdm_rx"} {
  set left_gap [[$bank0 getBBox] xMin]
  set window_end 0
  foreach inst $windows { set window_end [expr {max($window_end, [[$inst getBBox] xMax])}] }
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend misplaced $name
      continue
    }
    set edge [pin_edge $bterm]
    set x [[$bterm getBBox] xMin]
    if {[string match sp_* $name]} {
      set ok [expr {$edge eq "bottom" && $x < $left_gap}]
    } else {
      set ok [expr {$edge eq "top" && $x > $window_end}]
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {Metal3 Metal4}} { set ok 0 }
    if {!$ok} { lappend misplaced $name }
  }
  result pin_sides [llength $misplaced] [expr {[llength $misplaced] == 0}]
  if {[llength $misplaced]} { puts "misplaced pins: [lrange $misplaced 0 19]" }
}

# SUPPLY
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
  }
}
result supply_pins_open $open_supply [expr {$open_supply == 0}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
  }
  set layers [lsort -unique $layers]
  set supply_layer [expr {$::env(LEVEL) eq "cdm_rx" ? "TopMetal1" : "TopMetal2"}]
  result supply_pins:$name $layers [expr {$layers eq $supply_layer}]
}

# SCAN CHAINS
# Each chain is followed from scan_in through port buffers and scan flops to
# scan_out. Every scan flop must lie on exactly one chain.
# The next scan input, or the scan output port, behind a net and its buffers
proc next_link {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
      if {[regexp {^sg13g2_(buf|inv|dlygate|dly)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return {}
}
# The top's chains pass through the partitions, so its floorplan check follows them.
if {$::env(LEVEL) eq "cdm_rx" && [$block findBTerm "scan_in\[0\]"] ne "NULL"} {
  set chained 0
  set chains 0
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last {}
    set ended 0
    while {$net ne "NULL" && $length < 100000} {
      lassign [next_link $net] kind object
      if {$kind eq "port"} {
        set ended [expr {[$object getName] eq "scan_out\[$chain\]"}]
        break
      }
      if {$kind ne "flop"} break
      incr length
      set last $object
      set net [[$object findITerm Q] getNet]
    }
    set synchronizer_end [expr {$last ne {} && [string match *stage1_q* [$last getName]]}]
    result scan_chain_$chain $length [expr {$ended && $length > 0 && !$synchronizer_end}]
    incr chained $length
    incr chains
  }
  set scan_flops 0
  set plain_flops 0
  set enable_open 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr scan_flops
      if {[[$inst findITerm SCE] getNet] eq "NULL"} { incr enable_open }
    } elseif {[string match sg13g2_df* $master]} {
      incr plain_flops
    }
  }
  result scan_chain_count $chains [expr {$chains == $::env(SCAN_CHAINS)}]
  result scan_flops_chained "$chained/$scan_flops" [expr {$chained == $scan_flops}]
  result flops_without_scan $plain_flops [expr {$plain_flops == 0}]
  result scan_enable_open $enable_open [expr {$enable_open == 0}]
}

# ROUTING LAYERS
# Signal wires stay on Metal1 to Metal5 in the partition and below TopMetal2 at the top.
if {$stage in {route eco}} {
  set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
  if {$::env(LEVEL) ne "cdm_rx"} { lappend allowed TopMetal1 }
  set end_decode $odb::dbWireDecoder_END_DECODE
  set high 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $end_decode} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] ni $allowed && [$layer getType] eq "ROUTING"} {
        incr high
        break
      }
    }
  }
  result unrouted_nets $unrouted [expr {$unrouted == 0}]
  result nets_above_metal5 $high [expr {$high == 0}]
}
