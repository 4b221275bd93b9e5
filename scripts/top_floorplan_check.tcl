# TARGETS
set channel_max 40.0
set margin_target {top 40.0 right 40.0 notch_upper 40.0 left 20.0 bottom 20.0 notch_right 20.0}
set site_width 0.48
set row_height 3.78
set elbow_utilization_max 0.80
set top_signal_layer TopMetal1

# DESIGN
# The placed database, or a DEF with its LEF files
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set lines {}

proc result {ok item figure} {
  global failures lines
  if {!$ok} { incr failures }
  set line [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure]
  puts $line
  lappend lines $line
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc wire_layers_points {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  set points {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend points [$decoder getPoint]
    }
  }
  return [list [lsort -unique $layers] $points]
}

# A width snapped down to its grid may be short of the target by one pitch.
proc near {value target pitch} {
  return [expr {$value <= $target + 1e-3 && $value > $target - $pitch - 1e-3}]
}

# OUTLINE
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set points [[$block getDieAreaPolygon] getPoints]
set notch_x ""
foreach point $points {
  lassign [lmap value $point {um $value}] x y
  if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
    set notch_x $x
    set notch_y $y
  }
}
set is_l [expr {[llength $points] == 6 && $notch_x ne ""}]
result $is_l "outline is an L" "[llength $points] corners"
if {!$is_l} {
  puts "FAIL: no notch, so nothing else can be judged"
  exit 1
}
set lower_left [expr {[lsearch -exact [lmap point $points {lmap value $point {um $value}}] [list $die_x0 $die_y0]] < 0}]
result $lower_left "notch at the lower left corner" [format "%.2f x %.2f um" $notch_x $notch_y]
set box_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set notch_area [expr {$notch_x * $notch_y}]
# The chip reserves a slot of about 1.6:1 for the block.
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result [expr {$ratio >= 1.55 && $ratio <= 1.65}] "bounding box 1.55:1 to 1.65:1" [format "%.2f x %.2f um, %.3f mm2, %.3f:1" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$box_area / 1e6}] $ratio]
result 1 "L area" [format "%.3f mm2" [expr {($box_area - $notch_area) / 1e6}]]

# PARTITIONS
set partitions {}
foreach name {u_rx0 u_rx1 u_rx2 u_rx3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result 0 "$name placed" "missing"
    continue
  }
  set orient [$inst getOrient]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result [expr {$orient in {R0 MX MY} && $fixed}] "$name orientation" "$orient [$inst getPlacementStatus]"
  dict set partitions $name [box_um [$inst getBBox]]
}
if {[dict size $partitions] != 4} {
  puts "FAIL: partitions missing"
  exit 1
}
lassign [dict get $partitions u_rx0] r0x0 r0y0 r0x1 r0y1
lassign [dict get $partitions u_rx1] r1x0 r1y0 r1x1 r1y1
lassign [dict get $partitions u_rx2] r2x0 r2y0 r2x1 r2y1
lassign [dict get $partitions u_rx3] r3x0 r3y0 r3x1 r3y1
foreach name {u_rx0 u_rx1 u_rx2 u_rx3} {
  lassign [dict get $partitions $name] x0 y0
  result 1 "$name origin" [format "%.2f %.2f" $x0 $y0]
}

# Top arm: u_rx0 at the end, u_rx1 beside the elbow. Right arm: u_rx2 below
# the elbow, u_rx3 at the end.
set top_arm [expr {$r0y0 == $r1y0 && $r0x1 <= $r1x0 && $r0y0 >= $notch_y}]
result $top_arm "u_rx0, u_rx1 on the top arm" [format "y %.2f" $r0y0]
set right_arm [expr {$r2x0 == $r3x0 && $r3y1 <= $r2y0 && $r2x0 >= $notch_x && $r2y1 <= $notch_y + 1e-3}]
result $right_arm "u_rx2, u_rx3 on the right arm" [format "x %.2f" $r2x0]

# CHANNELS
# Every gap between two partitions that face each other.
set names [dict keys $partitions]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    lassign [dict get $partitions $first] ax0 ay0 ax1 ay1
    lassign [dict get $partitions $second] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1} {
      set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set space [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    } elseif {$ay0 < $by1 && $by0 < $ay1} {
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set space [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } else {
      continue
    }
    set between 0
    foreach third $names {
      if {$third ni [list $first $second] && [overlaps $space [dict get $partitions $third]]} { set between 1 }
    }
    if {$between} continue
    result [expr {$gap > 0 && $gap <= $channel_max + 1e-3}] "channel $first $second" [format "%.2f um" $gap]
  }
}

# MARGINS
set margins [dict create \
  top [expr {$die_y1 - max($r0y1, $r1y1)}] \
  right [expr {$die_x1 - max($r2x1, $r3x1)}] \
  notch_upper [expr {min($r0y0, $r1y0) - $notch_y}] \
  left [expr {$r0x0 - $die_x0}] \
  bottom [expr {$r3y0 - $die_y0}] \
  notch_right [expr {min($r2x0, $r3x0) - $notch_x}]]
dict for {side value} $margins {
  set target [dict get $margin_target $side]
  set pitch [expr {$side in {left right notch_right} ? $site_width : $row_height}]
  result [near $value $target $pitch] "margin $side" [format "%.2f um, target %.0f" $value $target]
}
result [expr {abs($r2y1 - $notch_y) < 1e-3}] "u_rx2 level with the notch edge" [format "%.2f" $r2y1]

# ELBOW
set elbow [list $r1x1 $notch_y $die_x1 $die_y1]
lassign $elbow elbow_x0 elbow_y0 elbow_x1 elbow_y1
result 1 "elbow" [format "%.2f x %.2f um" [expr {$elbow_x1 - $elbow_x0}] [expr {$elbow_y1 - $elbow_y0}]]

# PACKER SRAMS
# Both in the elbow, mirrored at most, with their pin edges facing each other.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "cdm_rx"} continue
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set inside [expr {$x0 >= $elbow_x0 && $y0 >= $elbow_y0 && $x1 <= $elbow_x1 && $y1 <= $elbow_y1}]
  set clear 1
  dict for {name partition} $partitions {
    if {[overlaps $box $partition]} { set clear 0 }
  }
  result [expr {$inside && $clear && [$inst getOrient] in {R0 MX}}] "SRAM [$inst getName]" \
    [format "%.2f %.2f %s" $x0 $y0 [$inst getOrient]]
  lappend banks [list $y0 [$inst getOrient]]
}
set banks [lsort -real -index 0 $banks]
result [expr {[llength $banks] == 2 && [lindex $banks 0 1] eq "MX" && [lindex $banks 1 1] eq "R0"}] \
  "SRAM pin edges face each other" [join [lmap bank $banks {lindex $bank 1}] " below "]

# PIN SIDES
proc side_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1 notch_x notch_y
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {abs($y1 - $die_y1) < 1e-3} { return [list top $x $y] }
      if {abs($x1 - $die_x1) < 1e-3} { return [list right $x $y] }
      # Spectra pins stand a wire spacing inside the notch's edges.
      if {$y0 >= $notch_y && $y0 - $notch_y < 0.5 && $x1 <= $notch_x} { return [list notch_upper $x $y] }
      if {$x0 >= $notch_x && $x0 - $notch_x < 0.5 && $y1 <= $notch_y} { return [list notch_right $x $y] }
      return [list other $x $y]
    }
  }
  return [list none 0 0]
}

set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [side_of $bterm] side x y
  incr counted
  if {[regexp {^sp([0-3])_} $name -> index]} {
    lassign [dict get $partitions u_rx$index] px0 py0 px1 py1
    if {$index < 2} {
      set ok [expr {$side eq "notch_upper" && $x >= $px0 && $x <= $px1}]
    } else {
      set ok [expr {$side eq "notch_right" && $y >= $py0 && $y <= $py1}]
    }
  } elseif {[string match os_* $name]} {
    set ok [expr {$side eq "right" && $y >= $elbow_y0}]
  } elseif {$name in {clk rst_n}} {
    set ok [expr {$side eq "top" && $x >= $elbow_x0}]
  } else {
    set ok [expr {$side eq "top"}]
  }
  if {!$ok} { lappend wrong "$name ($side)" }
}
result [expr {[llength $wrong] == 0}] "pin sides" "[expr {$counted - [llength $wrong]}] of $counted [lrange $wrong 0 5] [lrange $wrong end-3 end]"

# NOTCH
# No row, cell, wire or strap of ours inside it, and every routing layer blocked.
set notch [list 0.0 0.0 $notch_x $notch_y]
set inside {}
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $notch]} { lappend inside "row [$row getName]" }
}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $notch]} { lappend inside "cell [$inst getName]" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [box_um $box] $notch]} { lappend inside "strap [$net getName]" }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lassign [wire_layers_points $wire] layers points
  foreach point $points {
    lassign $point x y
    if {[um $x] < $notch_x && [um $y] < $notch_y} {
      lappend inside "wire [$net getName]"
      break
    }
  }
}
result [expr {[llength $inside] == 0}] "notch empty" "[llength $inside] shapes [lrange $inside 0 3]"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  if {$x0 <= 0 && $y0 <= 0 && $x1 >= $notch_x - 1.0 && $y1 >= $notch_y - 1.0} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [lsearch -exact $blocked [$layer getName]] < 0} { lappend open [$layer getName] }
}
result [expr {[llength $open] == 0}] "notch blocked on every layer" "open: $open"

# ROUTING LAYERS
# Signal wires up to TopMetal1, and TopMetal2 for the supply alone.
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [lindex [wire_layers_points $wire] 0] {
    if {[[[$block getTech] findLayer $layer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
  }
}
result [expr {[llength $high] == 0}] "signal wires up to $top_signal_layer" "[llength $high] above [lrange $high 0 3]"
set supply_pins 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr supply_pins }
      }
    }
  }
}
result [expr {$supply_pins > 0}] "supply pins on TopMetal2" "$supply_pins shapes"
set max_layer [$block getMaxRoutingLayer]
result [expr {$max_layer == 0 || $max_layer <= $top_level}] "highest signal layer" \
  [expr {$max_layer == 0 ? "not set" : [[[$block getTech] findRoutingLayer $max_layer] getName]}]

# UTILIZATION
# Standard cells over the area of the rows, in the whole top and in the elbow.
proc row_area {region} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {$region ne ""} {
      lassign $region rx0 ry0 rx1 ry1
      set x0 [expr {max($x0, $rx0)}]
      set x1 [expr {min($x1, $rx1)}]
      set y0 [expr {max($y0, $ry0)}]
      set y1 [expr {min($y1, $ry1)}]
      if {$x1 <= $x0 || $y1 <= $y0} continue
    }
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}
# Per region: the elbow, and the margins around the partitions. Registers may
# sit in the top margin along u_rx0 and in the margins beside the notch, never
# in the mouth (the top margin along u_rx1) or the right margin, whose tracks
# carry the far instances' nets.
set regions [dict create \
  elbow $elbow \
  "top margin, u_rx0" [list $die_x0 $r0y1 $r1x0 $die_y1] \
  "top margin, mouth" [list $r1x0 $r1y1 $r1x1 $die_y1] \
  "notch margin, upper" [list $die_x0 $notch_y $r1x1 $r0y0] \
  "notch margin, right" [list $notch_x $die_y0 $r2x0 $notch_y] \
  "right margin" [list $r2x1 $die_y0 $die_x1 $notch_y] \
  "left margin" [list $die_x0 $r0y0 $r0x0 $r0y1] \
  "bottom margin" [list $r2x0 $die_y0 $r2x1 $r3y0]]
set no_registers {"top margin, mouth" "right margin"}
proc region_of {x y} {
  dict for {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
  }
  return ""
}
set cell_area 0.0
dict for {name box} $regions {
  set region_area($name) 0.0
  set region_registers($name) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  lassign [box_um [$inst getBBox]] x0 y0
  set name [region_of $x0 $y0]
  if {$name eq ""} continue
  set region_area($name) [expr {$region_area($name) + $area}]
  if {[$master isSequential]} { incr region_registers($name) }
}
set total_rows [row_area ""]
result 1 "utilization, all rows" [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $cell_area / $total_rows}] $cell_area $total_rows]
dict for {name box} $regions {
  set rows [row_area $box]
  set use [expr {$rows > 0 ? $region_area($name) / $rows : 0.0}]
  set ok 1
  if {$name eq "elbow"} { set ok [expr {$use <= $elbow_utilization_max}] }
  if {$name in $no_registers} { set ok [expr {$region_registers($name) == 0}] }
  result $ok "utilization, $name" [format "%.1f%% (%.0f of %.0f um2), %d registers" [expr {100 * $use}] \
    $region_area($name) $rows $region_registers($name)]
}

if {[info exists ::env(REPORT)]} {
  set file [open $::env(REPORT) w]
  puts $file [join $lines \n]
  close $file
}
puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures of [llength $lines] items failed"
exit [expr {$failures ? 1 : 0}]
