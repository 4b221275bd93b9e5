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

# U_RX0'S NETS ALONG THE LOWER SIDE
# The top margin at u_rx1's right end is the mouth into the elbow, and it
# cannot carry every net of both top-arm partitions. u_rx0's own outputs and
# its scan inputs therefore run along u_rx1's lower side. Each gets two held
# buffers: one in the margin below u_rx1's left end and one in the elbow's
# lower-left corner. The broadcast nets and u_rx0's scan outputs, which go to
# u_rx1, stay on the top side.
set lower_master [[ord::get_db] findMaster sg13g2_buf_4]
set lower_left [expr {[lindex [dict get $origin u_rx1] 0] + 20.0}]
set lower_y [expr {$notch_y + $row_height}]
set corner_x [expr {$elbow_x + 20.0}]
set corner_y [expr {$notch_y + $row_height}]
proc lower_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc lower_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
set lower_count 0
foreach iterm [[$block findInst u_rx0] getITerms] {
  set pin [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set output [string equal [[$iterm getMTerm] getIoType] OUTPUT]
  if {!($output && ![string match scan_out* $pin]) && ![string match scan_in* $pin]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set column [expr {$lower_count / 8}]
  set row [expr {$lower_count % 8}]
  set near [lower_buffer $lower_master rx0_lower_$lower_count [expr {$lower_left + 12.0 * $column}] [expr {$lower_y + $row_height * $row}]]
  set far [lower_buffer $lower_master rx0_corner_$lower_count [expr {$corner_x + 12.0 * $column}] [expr {$corner_y + $row_height * $row}]]
  set pin_net [lower_net rx0_pin_$lower_count]
  set span_net [lower_net rx0_span_$lower_count]
  $iterm disconnect
  $iterm connect $pin_net
  if {$output} {
    [$near findITerm A] connect $pin_net
    [$near findITerm X] connect $span_net
    [$far findITerm A] connect $span_net
    [$far findITerm X] connect $net
  } else {
    [$far findITerm A] connect $net
    [$far findITerm X] connect $span_net
    [$near findITerm A] connect $span_net
    [$near findITerm X] connect $pin_net
  }
  $near setDoNotTouch 1
  $far setDoNotTouch 1
  incr lower_count
}
global_connect
puts "u_rx0 nets along u_rx1's lower side: $lower_count"
