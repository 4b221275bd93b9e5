# RESET TO THE PARTITIONS
# The partitions' reset pins leave the core reset's buffer tree for a branch
# of their own from the synchronizer, so that the repair buffers each arm for
# them alone. Deep in the tree of the top's 3,300 flops the far partitions saw
# up to 31 buffers. The branch's buffer is kept, or the timing repair folds
# the branch back into the tree.
set block [ord::get_db_block]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
set root [[$block findInst u_rx0] findITerm rst_n]
set root [$root getNet]
while {[set driver [net_driver $root]] ne "NULL"
       && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
  set root [[[$driver getInst] findITerm A] getNet]
}
set source [[net_driver $root] getInst]
set branch [odb::dbNet_create $block reset_partitions]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] reset_partitions_buffer]
[$buffer findITerm A] connect $root
[$buffer findITerm X] connect $branch
$buffer setLocation {*}[$source getLocation]
$buffer setPlacementStatus PLACED
$buffer setDoNotTouch 1
foreach instance {u_rx0 u_rx1 u_rx2 u_rx3} {
  set pin [[$block findInst $instance] findITerm rst_n]
  $pin disconnect
  $pin connect $branch
}

# Buffers of the old tree that now drive nothing
set removed 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} { lappend idle $inst }
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
}
puts "reset branch from [$source getName], $removed idle buffers removed"
global_connect
detailed_placement
estimate_parasitics -placement
repair_design

# Setup repair on the legal placement, so that the placed slack is read with
# logic sized for the long wires of the arms.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# REGISTERS OUT OF THE MOUTH AND THE RIGHT MARGIN
# Legalizing next to a full edge of the elbow can shift a register a few sites
# left, into the top margin above u_rx1, or a row down, into the right margin
# beside u_rx2. The tracks of both carry the far partitions' nets. Such a
# register goes back to the elbow's edge and is legalized again with both
# margins blocked. Their buffers on the far nets stay where they are.
source [file join [file dirname [info script]] geometry.tcl]
set mouth [list [dbu [lindex [dict get $origin u_rx1] 0]] [dbu [expr {$top_arm_y + $rx_height}]] \
  [dbu $elbow_x] [$die yMax]]
set right_margin [list [dbu [expr {$right_arm_x + $rx_width}]] [$die yMin] [$die xMax] [dbu $notch_y]]
set returned 0
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  lassign $mouth mouth_x0 mouth_y0 mouth_x1
  lassign $right_margin margin_x0 margin_y0 margin_x1 margin_y1
  set in_mouth [expr {$x >= $mouth_x0 && $x < $mouth_x1 && $y >= $mouth_y0}]
  set in_margin [expr {$x >= $margin_x0 && $y < $margin_y1}]
  if {!$in_mouth && !$in_margin} continue
  if {[$master isSequential]} {
    if {$in_mouth} { $inst setLocation $mouth_x1 $y } else { $inst setLocation $x $margin_y1 }
    incr returned
  } else {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "registers returned from the mouth and the right margin: $returned"
if {$returned} {
  set blockages {}
  foreach area [list $mouth $right_margin] {
    lappend blockages [odb::dbBlockage_create $block {*}$area]
  }
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
}
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
