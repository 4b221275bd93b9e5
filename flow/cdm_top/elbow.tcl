source [file join [file dirname [info script]] geometry.tcl]

# ELBOW
# Global placement leaves a few dozen of the top's cells in the arms, most of
# them response registers drawn toward the partitions' pins. Their clock
# leaves then ran along the top margin and came up to 0.4 ns after the rest of
# the top. They move to the nearest point of the elbow before the chains are
# stitched. Port buffers stay by their ports.
set elbow_left [dbu $elbow_x]
set elbow_bottom [dbu [expr {$notch_y + $row_height}]]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
  if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$x >= $elbow_left && $y >= $elbow_bottom} continue
  $inst setLocation [expr {max($x, $elbow_left)}] [expr {max($y, $elbow_bottom)}]
  incr moved
}
puts "cells moved into the elbow: $moved"

source [file join [file dirname [info script]] scan_stitch.tcl]
