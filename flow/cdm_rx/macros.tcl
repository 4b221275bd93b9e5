set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set halo $::env(MACRO_HALO)

proc find_macro {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [regexp $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "[llength $found] macros match $master_pattern $name_pattern"
  }
  return [lindex $found 0]
}

# Snapped to the site and row grid
proc place_at {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set site_width 0.48
  set row_height 3.78
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at $x $y $orient"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# CUBE BANKS
# The banks face each other across the ingest channel, bank 0 mirrored so that
# its pins look up. The gap on the left keeps the sp_* pins and their
# registers next to the channel.
set spectra_gap 120.0
set channel 150.0
set bank0 [find_macro RM_IHPSG13_1P_512x64* {u_bank0}]
set bank1 [find_macro RM_IHPSG13_1P_512x64* {u_bank1}]
lassign [macro_size $bank0] bank_width bank_height
set bank_left [expr {$core_left + $spectra_gap}]
place_at $bank0 $bank_left $core_bottom MX
place_at $bank1 $bank_left [expr {$core_bottom + $bank_height + $channel}] R0

# WINDOW SRAMS
# Along the top edge from the left, pins down toward their own lane.
set lane_gap 60.0
set windows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]] && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    lappend windows [list $lane $inst]
  }
}
set x $core_left
foreach entry [lsort -integer -index 0 $windows] {
  set inst [lindex $entry 1]
  lassign [macro_size $inst] width height
  set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height) * $row_height}]
  place_at $inst $x $y R0
  set x [expr {$x + $width + $lane_gap}]
}

# KEEP-OUTS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
    [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]
}
