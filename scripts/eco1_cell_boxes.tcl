# Writes every placed standard cell inside a box as: name x0 y0 x1 y1 (um), for the ECO's picture
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $::env(BOX) left bottom right top
set channel [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match "*fill*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($units)}]
  set y0 [expr {[$box yMin] / double($units)}]
  if {$x0 < $left || $x0 > $right || $y0 < $bottom || $y0 > $top} {
    continue
  }
  puts $channel [format "%s %.2f %.2f %.2f %.2f" [$inst getName] $x0 $y0 \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $channel
