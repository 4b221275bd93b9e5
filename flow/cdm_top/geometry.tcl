set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# NOTCH
# Its inner corner is the one point of the die polygon inside the die's box.
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x [expr {$x / double($dbu)}]
    set notch_y [expr {$y / double($dbu)}]
  }
}

# GRID AND MARGINS
set site_width 0.48
set row_height 3.78

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set channel_x [snap_down $::env(CHANNEL) $site_width]
set channel_y [snap_down $::env(CHANNEL) $row_height]
set wide_x [snap_down $::env(MARGIN_WIDE) $site_width]
set wide_y [snap_down $::env(MARGIN_WIDE) $row_height]
set narrow_x [snap_down $::env(MARGIN_NARROW) $site_width]
set narrow_y [snap_down $::env(MARGIN_NARROW) $row_height]

set rx_master [[ord::get_db] findMaster cdm_rx]
set rx_width [microns [$rx_master getWidth]]
set rx_height [microns [$rx_master getHeight]]

# PARTITION ORIGINS
set top_arm_y [expr {$notch_y + $wide_y}]
set right_arm_x [expr {$notch_x + $narrow_x}]
set origin [dict create \
  u_rx0 [list $narrow_x $top_arm_y] \
  u_rx1 [list [expr {$narrow_x + $rx_width + $channel_x}] $top_arm_y] \
  u_rx2 [list $right_arm_x [expr {$notch_y - $rx_height}]] \
  u_rx3 [list $right_arm_x $narrow_y]]
set elbow_x [expr {[lindex [dict get $origin u_rx1] 0] + $rx_width}]
