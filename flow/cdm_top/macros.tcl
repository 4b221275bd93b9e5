source [file join [file dirname [info script]] geometry.tcl]
set halo $::env(MACRO_HALO)

proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "block %s (%s) at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc find_block {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [regexp $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 11 "[llength $found] instances of $master_pattern match $name_pattern"
  }
  return [lindex $found 0]
}

# PARTITIONS
dict for {name position} $origin {
  place_block [find_block cdm_rx "^${name}\$"] {*}$position R0
}

# PACKER SRAMS
# Both banks sit against the right margin with their pin edges facing each
# other across the packer's channel, level with the os_* pins.
set bank0 [find_block RM_IHPSG13_1P_512x64* {u_packer.*u_bank0}]
set bank1 [find_block RM_IHPSG13_1P_512x64* {u_packer.*u_bank1}]
set sram_width [microns [[$bank0 getMaster] getWidth]]
set sram_height [microns [[$bank0 getMaster] getHeight]]
set packer_channel 120.0
set bank_x [snap_down [expr {$width - $wide_x - $halo - $sram_width}] $site_width]
set bank1_y [snap_down [expr {$height - $wide_y - $halo - $sram_height}] $row_height]
set bank0_y [snap_down [expr {$bank1_y - $packer_channel - $sram_height}] $row_height]
place_block $bank1 $bank_x $bank1_y R0
place_block $bank0 $bank_x $bank0_y MX

# KEEP-OUTS
set margin [dbu $halo]
foreach bank [list $bank0 $bank1] {
  set box [$bank getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# ARMS
# The top's logic belongs in the elbow. With the arms open, global placement
# pushed about 1,000 of its cells out along the margins, up to 3.7 mm away,
# and the nets back to them took the partitions' bus tracks. Soft blockages
# keep global placement out of both arms, while repeaters and legalization may
# still use their rows.
foreach box [list \
  [list 0 $notch_y $elbow_x $height] \
  [list $notch_x 0 $width $notch_y]] {
  lassign $box x0 y0 x1 y1
  set arm [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $arm setSoft
}
