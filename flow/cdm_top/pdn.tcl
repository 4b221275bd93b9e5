source [file join [file dirname [info script]] geometry.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 over the partitions is theirs, so the top's straps are kept off
# it by blockages that pdn_done.tcl lifts again once the grid is built.
set top_metal1 [[$block getTech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cdm_rx"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# TOP GRID
# Rails in every row of the top, TopMetal1 straps down the elbow and the
# margins, and the TopMetal2 chip grid across the whole L. The chip's grid
# continues past the outline's left and right edges, so its straps run out to
# the boundary and their ends there are the feed points. The notch edges face
# the range-FFT block and feed nothing. The TopMetal2 straps are wider than
# 5.0 um and run side by side for far more than 50 um, so the kit's rule TM2.bR
# asks 5.0 um between them.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 60.0 -offset 20.0 -extend_to_boundary

# Each margin and channel gets its own pair of straps along its middle, so
# that its rows are joined whatever the pitch above.
proc band_straps {layer centre origin} {
  set width 2.2
  set spacing 2.0
  set offset [expr {$centre - $width - $spacing / 2 - $origin}]
  set reach [expr {$layer eq "TopMetal2" ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch 1000.0 \
    -offset $offset -number_of_straps 1 {*}$reach
}
set core_x 4.80
set core_y 3.78
band_straps TopMetal1 [expr {($core_x + $narrow_x) / 2}] $core_x
band_straps TopMetal1 [expr {$narrow_x + $rx_width + $channel_x / 2}] $core_x
band_straps TopMetal1 [expr {$notch_x + ($core_x + $narrow_x) / 2}] $core_x
band_straps TopMetal1 [expr {$width - ($core_x + $wide_x) / 2}] $core_x
band_straps TopMetal2 [expr {($core_y + $narrow_y) / 2}] $core_y
band_straps TopMetal2 [expr {$narrow_y + $rx_height + $channel_y / 2}] $core_y
band_straps TopMetal2 [expr {$notch_y + $wide_y / 2}] $core_y
band_straps TopMetal2 [expr {$height - ($core_y + $wide_y) / 2}] $core_y

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their supply pins are the TopMetal1 straps, which the chip grid crosses.
define_pdn_grid -name partition -macro -cells cdm_rx -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# PACKER SRAMS
# Metal5 straps across the Metal4 supply pins, up to the top's TopMetal1.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
