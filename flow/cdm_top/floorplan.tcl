source [file join [file dirname [info script]] geometry.tcl]

# NOTCH
# The range-FFT block owns the notch. Any row that reaches into it keeps only
# its part beside the notch, and every layer is blocked there, so that no
# cell, wire or strap of ours lands on it.
set notch_right [dbu [expr {$notch_x + 4.80}]]
set notch_top [dbu [expr {$notch_y + $row_height}]]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_top || [$box xMin] >= $notch_right} continue
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set skipped [expr {int(ceil(double($notch_right - $x) / $step))}]
  set count [expr {[$row getSiteCount] - $skipped}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site [expr {$x + $skipped * $step}] $y $orient HORIZONTAL $count $step
  }
  incr cut
}
puts "Rows cut at the notch: $cut"

# The blockage stops half a micron short of the inner edges, so that the
# spectra pins on those edges keep their spacing to it.
set clearance 0.5
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer 0 0 [dbu [expr {$notch_x - $clearance}]] [dbu [expr {$notch_y - $clearance}]]
}
odb::dbBlockage_create $block 0 0 [dbu $notch_x] [dbu $notch_y]

# SCAN FLOPS
source [file join [file dirname [info script]] .. cdm_rx scan_swap.tcl]
