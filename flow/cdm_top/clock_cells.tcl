proc trunk_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk_centre {box} {
  return [list [trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]] [trunk_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A trunk cell is placed at its point and wired from net_in to a new net,
# which it returns. The legalizer moves it to the nearest free site later.
proc trunk_cell {master name x y net_in} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round(($x - [trunk_um [$master getWidth]] / 2) * $dbu)}] \
    [expr {round(($y - [trunk_um [$master getHeight]] / 2) * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net_in
  set net_out [odb::dbNet_create $block ${name}_x]
  $net_out setSigType CLOCK
  [$inst findITerm X] connect $net_out
  return $net_out
}

# Delay cells go in ahead of a tap's buffer, the longest first, each kind
# while the arrival at the probe pin stays short of the target. The last and
# shortest kind may pass the target where that brings the pin nearer to it.
# On a routed clock the new nets are left without estimates, since they are
# short and the rest keeps its extracted parasitics.
proc trunk_delay {tap probe target masters {estimate 1}} {
  set block [ord::get_db_block]
  set input [$tap findITerm A]
  lassign [trunk_centre [$tap getBBox]] x y
  set count 0
  foreach master $masters {
    while {1} {
      set arrival [get_property $probe arrival_max_rise]
      set name [$tap getName]_delay_$count
      set net [$input getNet]
      $input disconnect
      set net_out [trunk_cell $master $name $x $y $net]
      $input connect $net_out
      if {$estimate} { estimate_parasitics -placement }
      set later [get_property $probe arrival_max_rise]
      set finest [expr {$master eq [lindex $masters end]}]
      if {$later <= $target || ($finest && abs($target - $later) < abs($target - $arrival))} {
        incr count
        continue
      }
      set cell [$block findInst $name]
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net_out
      if {$estimate} { estimate_parasitics -placement }
      break
    }
  }
  return [get_property $probe arrival_max_rise]
}
