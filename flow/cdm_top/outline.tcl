lassign $argv rx_lef sram_lef mode

set site_width 0.48
set row_height 3.78
set core_x 4.80
set core_y 3.78

proc macro_size {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE in $lef"
  }
  return [list $width $height]
}

# Widths snap down to the site and row grid, so a channel never exceeds its target.
proc down {value pitch} {
  return [format %.2f [expr {floor($value / $pitch + 1e-6) * $pitch}]]
}
proc up {value pitch} {
  return [format %.2f [expr {ceil($value / $pitch - 1e-6) * $pitch}]]
}

lassign [macro_size $rx_lef] rx_width rx_height
lassign [macro_size $sram_lef] sram_width sram_height

set channel_x [down $::env(CHANNEL) $site_width]
set channel_y [down $::env(CHANNEL) $row_height]
set wide_x [down $::env(MARGIN_WIDE) $site_width]
set wide_y [down $::env(MARGIN_WIDE) $row_height]
set narrow_x [down $::env(MARGIN_NARROW) $site_width]
set narrow_y [down $::env(MARGIN_NARROW) $row_height]
set halo $::env(MACRO_HALO)

# RIGHT ARM
# u_rx3 above the bottom margin, u_rx2 above it, the notch's upper edge level
# with the top of u_rx2.
set notch_y [expr {$narrow_y + 2 * $rx_height + $channel_y}]

# TOP ARM
set height [expr {$notch_y + 2 * $wide_y + $rx_height}]

# ELBOW
# Top logic at the target utilization plus both SRAMs with their halos, over
# the height of the top arm. A strip of logic is kept between u_rx1 and the
# SRAMs, so that the elbow's upper and lower parts stay joined.
set elbow_height [expr {$height - $notch_y}]
set sram_area [expr {2 * ($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set cell_area [expr {$::env(TOP_CELL_AREA) / $::env(TOP_UTILIZATION)}]
set elbow_by_area [expr {($cell_area + $sram_area) / $elbow_height}]
set elbow_by_fit [expr {$::env(ELBOW_STRIP) + $sram_width + 2 * $halo + $wide_x}]
set elbow [up [expr {max($elbow_by_area, $elbow_by_fit)}] $site_width]

set width [expr {$narrow_x + 2 * $rx_width + $channel_x + $elbow}]
set notch_x [expr {$width - $wide_x - $rx_width - $narrow_x}]

# DERIVATION
if {$mode eq "report"} {
  set box [expr {$width * $height / 1e6}]
  set notch [expr {$notch_x * $notch_y / 1e6}]
  puts [format "partition        %.2f x %.2f um" $rx_width $rx_height]
  puts [format "channels         %.2f (x) %.2f (y) um" $channel_x $channel_y]
  puts [format "margins          %.2f/%.2f (x) %.2f/%.2f (y) um" $wide_x $narrow_x $wide_y $narrow_y]
  puts [format "elbow            %.2f x %.2f um, by area %.2f, by fit %.2f" $elbow $elbow_height $elbow_by_area $elbow_by_fit]
  puts [format "elbow use        %.1f%% with SRAMs, %.1f%% of the area beside them" \
    [expr {100.0 * ($::env(TOP_CELL_AREA) + 2 * $sram_width * $sram_height) / ($elbow * $elbow_height)}] \
    [expr {100.0 * $::env(TOP_CELL_AREA) / ($elbow * $elbow_height - $sram_area)}]]
  puts [format "box              %.2f x %.2f um, %.3f mm2, %.2f:1" $width $height $box [expr {$width / $height}]]
  puts [format "notch            %.2f x %.2f um, %.3f mm2" $notch_x $notch_y $notch]
  puts [format "L                %.3f mm2" [expr {$box - $notch}]]
  exit 0
}

# DIE AND CORE
# Twelve numbers each, from the notch's lower right corner round the L
set die [list $notch_x 0 $width 0 $width $height 0 $height 0 $notch_y $notch_x $notch_y]
set core [list \
  [expr {$notch_x + $core_x}] $core_y [expr {$width - $core_x}] $core_y \
  [expr {$width - $core_x}] [expr {$height - $core_y}] $core_x [expr {$height - $core_y}] \
  $core_x [expr {$notch_y + $core_y}] [expr {$notch_x + $core_x}] [expr {$notch_y + $core_y}]]
puts [join [lmap value [concat $die $core] {format %.2f $value}]]
