# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
source $::env(ROUTE_LAYERS)
source [file join [file dirname [info script]] eco1_measure.tcl]
source [file join [file dirname [info script]] eco1_size.tcl]
set out $::env(ECO_DIR)
file mkdir $out
set prefix eco1_

proc report_line {text} {
  puts "ECO1 $text"
  puts $::summary "ECO1 $text"
}
set summary [open $out/place_summary.txt w]

remove_fillers
report_line [format "elbow before: %s" [elbow_utilization]]
set release [cell_places]
set release_nets [net_pin_lists]

# NETLIST PATCH
# The plan names every net and cell to add, every pin to move and every cell
# left without loads, in that order. A new flop starts on the scan enable net
# of the power unit's flops, with its own output as scan input.
proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "plan names a missing net $name" }
  return $net
}

# The database keeps the brackets of flattened names escaped, as the release's
# netlist reader wrote them. A name written out unescaped reads back from the
# DEF as another name, and its pins then lose their parasitics.
proc odb_name {name} {
  if {[string first . $name] < 0 || [string first \\ $name] >= 0} { return $name }
  string map {[ \\[ ] \\]} $name
}

proc connect_pins {inst connections} {
  foreach {pin name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    $iterm connect [net_named $name]
  }
}

foreach inst [$block getInsts] {
  if {[string match u_estimator.u_power.* [$inst getName]] && [$inst findITerm SCE] ne "NULL"} {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}

set added {}
set removed {}
set moved 0
set channel [open $::env(ECO_PLAN)]
set plan [split [string trim [read $channel]] \n]
close $channel
foreach line $plan {
  if {[lindex $line 0] eq "net"} { odb::dbNet_create $block [odb_name [lindex $line 1]] }
}
foreach line $plan {
  set kind [lindex $line 0]
  switch $kind {
    cell - register {
      lassign $line kind name master connections
      set inst [odb::dbInst_create $block [$db findMaster $master] [odb_name $name]]
      if {$inst eq "NULL"} { error "cannot create $name of $master" }
      connect_pins $inst $connections
      if {$kind eq "register"} {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
      }
      lappend added $inst
    }
    move {
      lassign $line kind name pin net
      set iterm [[$block findInst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [net_named $net]
      incr moved
    }
    remove {
      set inst [$block findInst [lindex $line 1]]
      set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      lappend removed [lindex $line 1]
    }
  }
}
global_connect
set new_flops [lmap inst $added { expr {[$inst findITerm CLK] ne "NULL" ? $inst : [continue]} }]
report_line "cells added [llength $added] ([llength $new_flops] flops), removed [llength $removed], pins moved $moved"
set channel [open $out/removed.txt w]
puts $channel [join $removed \n]
close $channel

# START POINTS
# The elbow is about 76% full, and its only free rows of any size are the
# halos along u_rx1 and u_rx2 and below the lower SRAM, 14 to 30 um wide. A
# step copy placed gap by gap there had nets of 0.1 pF and missed by 12 ns,
# so each copy, and the power_total cone, is packed into a box of those rows
# (ECO_CLUSTERS). Every other new cell goes to the place of least wire to its
# neighbours. Resets, scan and clock pins do not count.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_estimator.* [$inst getName]] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
report_line [format "estimator box %.1f %.1f to %.1f %.1f um" {*}[lmap value $box { expr {$value / double($dbu)} }]]

proc group_of {inst} {
  set name [$inst getName]
  if {[regexp "^$::prefix\(step_\\d+\)_" $name -> group]} { return $group }
  if {[regexp {(previous|step)_data\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} $name -> kind word bit]} { return step_[expr {2 * $word + $bit / 16}] }
  return $name
}

# Mean place of the placed cells on the group's nets
proc neighbour_mean {members} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[[$iterm getMTerm] getName] in {RESET_B SCE SCD}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[lsearch -exact $members $neighbour] >= 0 || ![$neighbour isPlaced] || [[$neighbour getMaster] isBlock]} continue
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {!$count} { return {} }
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# Free gaps of the rows in the elbow, between the placed cells and the hard
# blockages, in sites. A new cell takes the gap nearest its place that is
# wide enough, largest cells first, and leaves no gap of one site.
lassign $box box_x0 box_y0 box_x1 box_y1
set elbow_x0 [[[$block findInst u_rx1] getBBox] xMax]
set elbow_y0 [[[$block findInst u_rx2] getBBox] yMax]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gaps {}
# Rows beside the SRAMs come in pieces, several at one height.
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < $elbow_y0 || [$row_box xMax] <= $elbow_x0} continue
  dict lappend rows_at [$row_box yMin] $row
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [lsearch -exact $added $inst] >= 0} continue
  set cell_box [$inst getBBox]
  if {[$cell_box xMax] < $elbow_x0 || [$cell_box yMax] < $elbow_y0} continue
  lappend occupied([$cell_box yMin]) [list [$cell_box xMin] [$cell_box xMax]]
  if {[[$inst getMaster] isBlock] || [$cell_box yMax] - [$cell_box yMin] > 4000} {
    dict for {row_y pieces} $rows_at {
      set row_box [[lindex $pieces 0] getBBox]
      if {[$cell_box yMax] > $row_y && [$cell_box yMin] < [$row_box yMax]} { lappend occupied($row_y) [list [$cell_box xMin] [$cell_box xMax]] }
    }
  }
}
dict for {row_y pieces} $rows_at {
  set taken [expr {[info exists occupied($row_y)] ? $occupied($row_y) : {}}]
  foreach blocked $hard {
    if {[$blocked yMax] > $row_y && [$blocked yMin] < [[[lindex $pieces 0] getBBox] yMax]} { lappend taken [list [$blocked xMin] [$blocked xMax]] }
  }
  set taken [lsort -integer -index 0 $taken]
  foreach row $pieces {
    set row_box [$row getBBox]
    set origin [$row_box xMin]
    set right [$row_box xMax]
    set left [expr {max($origin, $elbow_x0)}]
    foreach span $taken {
      lassign $span from to
      if {$from >= $right} break
      if {$from - $left >= 2 * $site_width} { lappend gaps [list $row_y $left $from [$row getOrient] $origin] }
      set left [expr {max($left, $to)}]
    }
    if {$right - $left >= 2 * $site_width} { lappend gaps [list $row_y $left $right [$row getOrient] $origin] }
  }
}
report_line "free gaps in the elbow: [llength $gaps]"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean of the cells' centres, in database units
proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
}

proc snap {x origin} {
  expr {$origin + ($x - $origin + $::site_width - 1) / $::site_width * $::site_width}
}

# Entries are a cell and the place that it wants
proc place_each {entries} {
  set unplaced {}
  set order [lsort -integer -decreasing -index 0 [lmap entry $entries { list [[[lindex $entry 0] getMaster] getWidth] {*}$entry }]]
  foreach entry $order {
    lassign $entry width inst want_x want_y
    set best ""
    set index 0
    foreach gap $::gaps {
      lassign $gap row_y left right orient origin
      set dy [expr {abs($row_y - $want_y)}]
      if {$best ne "" && $dy >= $best_cost} { incr index; continue }
      if {$right - $left < $width} { incr index; continue }
      set x [snap [expr {min(max($want_x, $left), $right - $width)}] $origin]
      if {$x - $left < 2 * $::site_width} { set x $left }
      if {$right - $x - $width < 2 * $::site_width && $right - $x - $width != 0} {
        set x [expr {$right - $width - (($right - $width - $origin) % $::site_width)}]
        if {$right - $x - $width != 0 && $right - $x - $width < 2 * $::site_width} { set x $left }
      }
      if {$x < $left || $x + $width > $right} { incr index; continue }
      set cost [expr {$dy + abs($x - $want_x)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $x]
        set best_cost $cost
      }
      incr index
    }
    if {$best eq ""} {
      $inst setLocation $want_x $want_y
      $inst setPlacementStatus PLACED
      lappend unplaced [list $inst $want_x $want_y]
      continue
    }
    lassign $best index x
    lassign [lindex $::gaps $index] row_y left right orient origin
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    set pieces {}
    if {$x - $left >= 2 * $::site_width} { lappend pieces [list $row_y $left $x $orient $origin] }
    if {$right - $x - $width >= 2 * $::site_width} { lappend pieces [list $row_y [expr {$x + $width}] $right $orient $origin] }
    set ::gaps [lreplace $::gaps $index $index {*}$pieces]
  }
  return $unplaced
}

set groups {}
foreach inst $added { dict lappend groups [group_of $inst] $inst }

# STEP CLUSTERS
# ECO_CLUSTERS gives a step copy a box of free rows (copy, then x0 y0 x1 y1 in
# um, a line each). Its previous word and step register bits are set out
# along the box's long side in bit order, and its gates take the mean place
# of their neighbours in the copy. Cells that find no room in the box go to
# the nearest gap outside it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clusters {}
if {[info exists ::env(ECO_CLUSTERS)]} {
  set channel [open $::env(ECO_CLUSTERS)]
  foreach line [split [read $channel] \n] {
    if {[llength $line] != 5 || [string match #* $line]} continue
    lassign $line copy x0 y0 x1 y1
    set name [expr {[string is integer $copy] ? "step_$copy" : $copy}]
    dict set clusters $name [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  }
  close $channel
}

proc cluster_places {members box} {
  lassign $box x0 y0 x1 y1
  set vertical [expr {$y1 - $y0 > $x1 - $x0}]
  set places {}
  set gates {}
  foreach inst $members {
    if {[regexp {_data\\?\[\d+\\?\]\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
      set share [expr {($bit % 16 + 0.5) / 16.0}]
      if {$vertical} {
        dict set places $inst [list [expr {($x0 + $x1) / 2}] [expr {round($y0 + $share * ($y1 - $y0))}]]
      } else {
        dict set places $inst [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {($y0 + $y1) / 2}]]
      }
    } else {
      lappend gates $inst
      dict set places $inst [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  set neighbours {}
  foreach inst $gates {
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $places $neighbour]} { lappend found $neighbour }
      }
    }
    dict set neighbours $inst $found
  }
  for {set round 0} {$round < 40} {incr round} {
    foreach inst $gates {
      set found [dict get $neighbours $inst]
      if {![llength $found]} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach neighbour $found {
        lassign [dict get $places $neighbour] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      dict set places $inst [list [expr {round($sum_x / [llength $found])}] [expr {round($sum_y / [llength $found])}]]
    }
  }
  return $places
}

# Places moved into a box in their own order along x and along y, evenly
proc spread_ranks {places members box} {
  lassign $box x0 y0 x1 y1
  set count [llength $members]
  if {!$count} { return $places }
  foreach axis {0 1} low [list $x0 $y0] high [list $x1 $y1] {
    set order [lsort -real -index 1 [lmap inst $members { list $inst [lindex [dict get $places $inst] $axis] }]]
    set rank 0
    foreach entry $order {
      set inst [lindex $entry 0]
      set value [expr {round($low + ($rank + 0.5) / $count * ($high - $low))}]
      dict set places $inst [lreplace [dict get $places $inst] $axis $axis $value]
      incr rank
    }
  }
  return $places
}

# The middle of a box, as long along its long side as gates of this area
# need at the given density
proc core_box {box area density} {
  lassign $box x0 y0 x1 y1
  if {$y1 - $y0 > $x1 - $x0} {
    set length [expr {min($y1 - $y0, round($area / $density / ($x1 - $x0)))}]
    set middle [expr {($y0 + $y1) / 2}]
    return [list $x0 [expr {$middle - $length / 2}] $x1 [expr {$middle + $length / 2}]]
  }
  set length [expr {min($x1 - $x0, round($area / $density / ($y1 - $y0)))}]
  set middle [expr {($x0 + $x1) / 2}]
  list [expr {$middle - $length / 2}] $y0 [expr {$middle + $length / 2}] $y1
}

# Gaps cut at the box's edges: those inside it, and the rest
proc split_gaps {box} {
  lassign $box x0 y0 x1 y1
  set inside {}
  set outside {}
  foreach gap $::gaps {
    lassign $gap row_y left right orient origin
    set from [expr {max($left, [snap $x0 $origin])}]
    set to [expr {min($right, $origin + ($x1 - $origin) / $::site_width * $::site_width)}]
    if {$row_y < $y0 || $row_y + $::row_height > $y1 || $to - $from < 2 * $::site_width} {
      lappend outside $gap
      continue
    }
    lappend inside [list $row_y $from $to $orient $origin]
    if {$from - $left >= 2 * $::site_width} { lappend outside [list $row_y $left $from $orient $origin] }
    if {$right - $to >= 2 * $::site_width} { lappend outside [list $row_y $to $right $orient $origin] }
  }
  list $inside $outside
}

# A box may also name registers of the estimator (power_total, say): it then
# holds the new gates of their fan-in, which are drawn to their placed
# neighbours within the box.
proc new_cone {pattern} {
  set cone {}
  set stack {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "u_estimator.$pattern\[" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend stack [[$inst findITerm D] getNet]
    }
  }
  while {[llength $stack]} {
    set stack [lassign $stack net]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "" || [dict exists $cone $driver] || ![dict exists $::new_groups $driver]} continue
    if {[$driver findITerm CLK] ne "NULL"} continue
    dict set cone $driver 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [$iterm getNet] }
    }
  }
  dict keys $cone
}

proc anchored_places {members box} {
  lassign $box x0 y0 x1 y1
  set places {}
  foreach inst $members { dict set places $inst [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] }
  set links {}
  foreach inst $members {
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 24} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
        if {[dict exists $places $neighbour]} {
          lappend found $neighbour
        } elseif {[$neighbour isPlaced] && ![dict exists $::new_groups $neighbour]} {
          lappend found [centre $neighbour]
        }
      }
    }
    dict set links $inst $found
  }
  for {set round 0} {$round < 40} {incr round} {
    dict for {inst found} $links {
      if {![llength $found]} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach neighbour $found {
        if {[llength $neighbour] == 2} { lassign $neighbour x y } else { lassign [dict get $places $neighbour] x y }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {min(max(round($sum_x / [llength $found]), $x0), $x1)}]
      set y [expr {min(max(round($sum_y / [llength $found]), $y0), $y1)}]
      dict set places $inst [list $x $y]
    }
  }
  return $places
}

set new_groups {}
dict for {group members} $groups {
  foreach inst $members { dict set new_groups $inst $group }
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

dict for {group box} $clusters {
  if {[string match step_* $group]} {
    if {![dict exists $groups $group]} { error "ECO_CLUSTERS names $group, which the plan does not add" }
    set members [dict get $groups $group]
    set places [cluster_places $members $box]
  } else {
    set members [lmap inst [new_cone $group] { expr {[dict exists $groups [dict get $new_groups $inst]] ? $inst : [continue]} }]
    if {![llength $members]} { error "ECO_CLUSTERS names $group, whose fan-in has no new gate" }
    set places [anchored_places $members $box]
    foreach inst $members { dict unset groups [dict get $new_groups $inst] }
  }
  # Gates first, spread in their own order over the middle of the box, so
  # that the nets between them stay short. The flops then take the sites
  # left around them, nearest their bits' places.
  set gates [lmap inst $members { expr {[$inst findITerm CLK] eq "NULL" ? $inst : [continue]} }]
  set flops [lmap inst $members { expr {[$inst findITerm CLK] ne "NULL" ? $inst : [continue]} }]
  set gate_area 0.0
  foreach inst $gates { set gate_area [expr {$gate_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}] }
  set core [expr {[llength $flops] ? [core_box $box $gate_area 0.8] : $box}]
  set places [spread_ranks $places $gates $core]
  lassign [split_gaps $box] inside outside
  set room 0
  foreach gap $inside { incr room [expr {[lindex $gap 2] - [lindex $gap 1]}] }
  set ::gaps $inside
  set spilled [place_each [lmap inst $gates { list $inst {*}[dict get $places $inst] }]]
  lappend spilled {*}[place_each [lmap inst $flops { list $inst {*}[dict get $places $inst] }]]
  set ::gaps [concat $outside $::gaps]
  place_each $spilled
  set area 0
  set outside_box 0
  foreach inst $members {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight] / $dbu}]
    lassign [$inst getLocation] x y
    if {$x < [lindex $box 0] || $y < [lindex $box 1] || $x > [lindex $box 2] || $y > [lindex $box 3]} { incr outside_box }
  }
  report_line [format "%s in %.1f %.1f to %.1f %.1f um: %d cells, %.0f um2 in %.0f um2 of free rows, %d outside the box" \
    $group {*}[lmap value $box { expr {$value / double($dbu)} }] [llength $members] [expr {$area / double($dbu)}] \
    [expr {$room * double($row_height) / $dbu / $dbu}] $outside_box]
  if {[dict exists $groups $group]} { dict unset groups $group }
}

# OTHER NEW CELLS
# The remaining new cells first take the places that minimise their wire to
# their placed neighbours and to each other (rounds of the weighted mean of
# their neighbours, placed cells held, nets of more than 24 pins left out),
# and then the free site nearest that place. A new flop follows its loads
# alone: its input has a whole cycle without logic, so the long wire belongs
# there.
if {[dict size $groups]} {
  set movable {}
  dict for {group members} $groups {
    foreach inst $members {
      set start [neighbour_mean [list $inst]]
      if {![llength $start]} { set start [list [expr {($box_x0 + $box_x1) / 2}] [expr {($box_y0 + $box_y1) / 2}]] }
      dict set movable $inst $start
    }
  }
  set links {}
  dict for {inst place} $movable {
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[[$iterm getMTerm] getName] in {RESET_B SCE SCD}} continue
      if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 24 || [llength $pins] < 2} continue
      set weight [expr {1.0 / ([llength $pins] - 1)}]
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
        if {[[$other getMTerm] getName] in {RESET_B SCE SCD}} continue
        if {[dict exists $movable $neighbour]} {
          lappend found $neighbour $weight
        } elseif {[$neighbour isPlaced]} {
          lappend found [centre $neighbour] $weight
        }
      }
    }
    dict set links $inst $found
  }
  for {set round 0} {$round < 200} {incr round} {
    dict for {inst found} $links {
      if {![llength $found]} continue
      set sum_x 0.0
      set sum_y 0.0
      set total 0.0
      foreach {neighbour weight} $found {
        if {[llength $neighbour] == 2} { lassign $neighbour x y } else { lassign [dict get $movable $neighbour] x y }
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set total [expr {$total + $weight}]
      }
      dict set movable $inst [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
    }
  }
  # A place over an SRAM moves to the SRAM's edge on the side of the cell's
  # loads, so that the wire across it is the cell's input, not its output.
  dict for {inst place} $movable {
    lassign $place x y
    foreach blocked $hard {
      if {$x <= [$blocked xMin] || $x >= [$blocked xMax] || $y <= [$blocked yMin] || $y >= [$blocked yMax]} continue
      set sum 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} continue
          set neighbour [$other getInst]
          set at [expr {[dict exists $movable $neighbour] ? [lindex [dict get $movable $neighbour] 1] : [lindex [centre $neighbour] 1]}]
          set sum [expr {$sum + $at}]
          incr count
        }
      }
      if {!$count} continue
      set y [expr {$sum / $count < ([$blocked yMin] + [$blocked yMax]) / 2 ? [$blocked yMin] - 1 : [$blocked yMax] + 1}]
      dict set movable $inst [list $x $y]
    }
  }
  place_each [lmap {inst place} $movable { list $inst {*}$place }]
  set groups {}
}

# LEGAL PLACES
# Only the new cells move: every other cell is locked while the legalizer runs.
proc legalize {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $movable $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize $added

# INPUT TAPS
# A new flop outside the step boxes follows its loads, so its input is a long
# wire. Hung on a net of the release, that wire slowed the release's own
# paths (a tag bit into the packer by 0.3 ns), so such a flop reads the net
# through a buffer of its own beside the net's driver.
set tap_reach [expr {round(30 * $dbu)}]
set taps {}
foreach flop $new_flops {
  if {[string match step_* [group_of $flop]]} continue
  set net [[$flop findITerm D] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![dict exists $release [$driver getName]] || [string match u_estimator.* [$driver getName]]} continue
  lassign [centre $flop] flop_x flop_y
  lassign [centre $driver] driver_x driver_y
  if {abs($flop_x - $driver_x) + abs($flop_y - $driver_y) < $tap_reach} continue
  set name ${prefix}tap_[llength $taps]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap_net
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $tap_net
  lappend taps [list $buffer $driver_x $driver_y]
}
place_each $taps
set tap_cells [lmap entry $taps { lindex $entry 0 }]
lappend added {*}$tap_cells
legalize $tap_cells
global_connect
report_line "input taps: [llength $tap_cells] buffers beside release drivers"
write_db $out/1_patched.odb

# RESET AND SCAN ENABLE
# Each new flop takes the nearest net of its planned reset or scan enable
# tree that drives fewer than eight pins, the library's fanout limit.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc is_buffer {inst} {
  expr {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}
# Nets of the buffer tree that holds net
proc tree_nets {net} {
  while {[is_buffer [set driver [driver_of $net]]]} { set net [[$driver findITerm A] getNet] }
  set nets {}
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} { lappend stack [[$inst findITerm X] getNet] }
    }
  }
  return $nets
}
set fanout_limit 8
proc spread {flops pin} {
  set trees {}
  set moved 0
  foreach flop $flops {
    set iterm [$flop findITerm $pin]
    set planned [$iterm getNet]
    if {![dict exists $trees [$planned getName]]} {
      set candidates {}
      foreach net [tree_nets $planned] {
        set driver [driver_of $net]
        if {$driver ne ""} { lappend candidates $net [centre $driver] }
      }
      dict set trees [$planned getName] $candidates
    }
    set here [centre $flop]
    set best ""
    foreach {net place} [dict get $trees [$planned getName]] {
      if {[llength [$net getITerms]] - 1 >= $::fanout_limit} continue
      set gap [distance $here $place]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best eq "" || $best eq $planned} continue
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  return $moved
}
report_line "resets moved to nearer nets: [spread $new_flops RESET_B]"

# CLOCK
# A new flop first takes a leaf net of the core clock within reach that
# drives fewer than eight pins. The rest are grouped by eight, and each group
# gets a copy of a nearby leaf buffer on that buffer's own parent net. Of the
# four nearest leaf buffers with room on their parents, the copy that clocks
# its group closest to the mean clock arrival of the release's flops around
# it is kept, inside the span of the release's top flops.
set reach [expr {round(60 * $dbu)}]
# Leaf nets that clock a partition arrive early, by the partition's own
# latency, and are left out.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set partition 1 }
  }
  if {!$partition} { dict set leaves $net $driver }
}

proc clock_pin {inst} {
  get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] -filter "name == CLK"
}
proc arrival {inst} {
  get_property [clock_pin $inst] arrival_max_rise
}
estimate_parasitics -placement
set top_flops {}
foreach cell [all_registers -clock [get_clocks clk] -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [lsearch -exact $added $inst] >= 0} continue
  lappend top_flops $inst
}
set top_arrival {}
foreach inst $top_flops { dict set top_arrival $inst [arrival $inst] }
set top_early [tcl::mathfunc::min {*}[dict values $top_arrival]]
set top_late [tcl::mathfunc::max {*}[dict values $top_arrival]]
report_line [format "release top flops clocked %.3f to %.3f ns (placement estimate)" $top_early $top_late]

# Mean clock arrival of the release's flops within 40 um of a place
proc local_arrival {here} {
  set sum 0.0
  set count 0
  set radius [expr {round(40 * $::dbu)}]
  dict for {inst value} $::top_arrival {
    if {[distance $here [centre $inst]] > $radius} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  if {!$count} { return [expr {($::top_early + $::top_late) / 2}] }
  expr {$sum / $count}
}

# A leaf net with room takes a new flop only where it clocks within 0.05 ns
# of the release's flops around it and inside their span at both corners: a
# leaf that arrives early (clknet_leaf_5_clk, 0.3 ns before the release's top
# flops) set the flat skew of the top.
set top_fast_early [tcl::mathfunc::min {*}[lmap inst $top_flops { get_property [clock_pin $inst] arrival_min_rise }]]
proc leaf_arrivals {driver} {
  set pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$driver getName]]] -filter "direction == output"]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}
set unclocked {}
set on_leaves 0
foreach flop $new_flops {
  set here [centre $flop]
  set wanted [local_arrival $here]
  set best ""
  set best_distance $reach
  dict for {net driver} $leaves {
    if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
    lassign [leaf_arrivals $driver] slow fast
    if {abs($slow - $wanted) > 0.05 || $slow < $top_early || $slow > $top_late || $fast < $top_fast_early} continue
    set gap [distance $here [centre $driver]]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    lappend unclocked $flop
    continue
  }
  [$flop findITerm CLK] connect $best
  incr on_leaves
}

# Groups of eight in snake order through the remaining flops
proc snake_order {insts} {
  set column [expr {round(30.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set entries {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set index [expr {$x / $column}]
    lappend entries [list $index [expr {$index % 2 ? $y : -$y}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] { lindex $entry 2 }
}

# Groups of near flops: the lowest flop left and up to size - 1 of those
# nearest it within radius, so that no leaf net spans the elbow
proc nearest_groups {insts size radius} {
  set left [lsort -integer -index 1 [lmap inst $insts { list $inst [expr {[lindex [centre $inst] 0] + [lindex [centre $inst] 1]}] }]]
  set left [lmap entry $left { lindex $entry 0 }]
  set groups {}
  while {[llength $left]} {
    set seed [lindex $left 0]
    set here [centre $seed]
    set order [lsort -integer -index 1 [lmap inst $left { list $inst [distance $here [centre $inst]] }]]
    set group {}
    foreach entry [lrange $order 0 [expr {$size - 1}]] {
      if {[lindex $entry 1] <= $radius} { lappend group [lindex $entry 0] }
    }
    lappend groups $group
    set left [lmap inst $left { expr {[lsearch -exact $group $inst] >= 0 ? [continue] : $inst} }]
  }
  return $groups
}

# The copy stands beside the leaf buffer that it copies, so that its parent
# net, which clocks release leaves too, grows by a pin alone. (A copy amid its
# flops gave the parent nets long branches, whose slew and delay reached the
# release's leaves.)
proc add_leaf {name driver net group} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  foreach flop $group { [$flop findITerm CLK] connect $net }
  return $buffer
}

# A copy loads its parent net, and every leaf below that parent is clocked
# later: two copies on the parent of the packer's latest leaf put the top's
# latest release flop 0.03 ns later, and the flat skew, 0.657 ns in the
# release against a limit of 0.7, has little room for that. A candidate is
# priced by the latest release flop on its parent's other leaves as well.
set release_clock_pins {}
foreach inst $top_flops {
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf ne "NULL"} { dict lappend release_clock_pins [$leaf getName] [clock_pin $inst] }
}
proc sibling_late {parent} {
  set late 0.0
  foreach iterm [$parent getITerms] {
    if {[[$iterm getMTerm] getName] ne "A"} continue
    set leaf [[[$iterm getInst] findITerm X] getNet]
    if {$leaf eq "NULL" || ![dict exists $::release_clock_pins [$leaf getName]]} continue
    foreach pin [dict get $::release_clock_pins [$leaf getName]] {
      set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
  }
  return $late
}

set clones 0
foreach group [nearest_groups $unclocked $fanout_limit [expr {round(50 * $dbu)}]] {
  set here [group_centre $group]
  set wanted [local_arrival $here]
  set candidates {}
  dict for {net driver} $leaves {
    if {[string match $prefix* [$driver getName]]} continue
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getITerms]] - 1 >= $fanout_limit} continue
    lappend candidates [list [distance $here [centre $driver]] $driver]
  }
  if {![llength $candidates]} { error "no leaf buffer with room on its parent net" }
  set name ${prefix}clock_leaf_$clones
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 3] {
    lassign $candidate gap driver
    set buffer [add_leaf $name $driver $net $group]
    estimate_parasitics -placement
    set times [lmap flop $group { arrival $flop }]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set fast_early [tcl::mathfunc::min {*}[lmap flop $group { get_property [clock_pin $flop] arrival_min_rise }]]
    set parent_late [sibling_late [[$driver findITerm A] getNet]]
    set outside [expr {max(0.0, $late - $top_late) + max(0.0, $top_early - $early) + max(0.0, $top_fast_early - $fast_early)
                       + max(0.0, $parent_late - $top_late + 0.01)}]
    set error [expr {10 * $outside + abs(($early + $late) / 2 - $wanted)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $driver $gap $early $late $parent_late] }
    foreach flop $group { [$flop findITerm CLK] disconnect }
    odb::dbInst_destroy $buffer
  }
  lassign $best error driver gap early late parent_late
  set buffer [add_leaf $name $driver $net $group]
  dict set leaves $net $buffer
  lappend added $buffer
  report_line [format "clock leaf %s copies %s (%d flops, %.1f um from it, clocked %.3f to %.3f ns, around them %.3f, latest release flop on its parent %.3f)" \
    $name [$driver getName] [llength $group] [expr {$gap / double($dbu)}] $early $late $wanted $parent_late]
  incr clones
}
legalize [lmap inst $added { expr {[string match ${prefix}clock_leaf_* [$inst getName]] ? $inst : [continue]} }]
check_placement
global_connect
report_line "new flops [llength $new_flops]: $on_leaves on leaf nets with room, [llength $unclocked] on $clones copied leaf buffers"

# SCAN ENABLE
# The new flops take their scan enable from buffers of the ECO's own, one for
# each group of up to eight near flops, fed from the nearest net of the
# planned tree with room. The release's scan-enable nets then grow by one pin
# for each group: hung on them directly, 16 input-stage flops had lengthened
# a release net until their pins were over the slew limit.
set enable_buffers {}
foreach group [nearest_groups $new_flops $fanout_limit [expr {round(50 * $dbu)}]] {
  set planned [[[lindex $group 0] findITerm SCE] getNet]
  set here [group_centre $group]
  set best ""
  foreach net [tree_nets $planned] {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] - 1 >= $fanout_limit} continue
    set gap [distance $here [centre $driver]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "no scan-enable net with room for [[lindex $group 0] getName]" }
  set name ${prefix}scan_enable_[llength $enable_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
  set enable_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $enable_net
  foreach flop $group {
    [$flop findITerm SCE] disconnect
    [$flop findITerm SCE] connect $enable_net
  }
  lappend enable_buffers [list $buffer {*}$here]
}
place_each $enable_buffers
set enable_cells [lmap entry $enable_buffers { lindex $entry 0 }]
lappend added {*}$enable_cells
legalize $enable_cells
check_placement
global_connect
report_line "scan enables: [llength $enable_cells] buffers for [llength $new_flops] new flops"

# SCAN
# The new flops go into the core chains in groups, each after the existing
# core flop nearest to it whose output feeds the next flop's scan input, so
# every chain keeps its ends.
set core_flops {}
foreach inst $top_flops {
  if {[$inst findITerm SCD] ne "NULL"} { lappend core_flops $inst }
}
proc next_in_chain {inst} {
  set found {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $inst} { lappend found $iterm }
  }
  return $found
}
set chain_groups 4
set ordered [snake_order $new_flops]
set used {}
for {set index 0} {$index < $chain_groups} {incr index} {
  set total [llength $ordered]
  set group [lrange $ordered [expr {$index * $total / $chain_groups}] [expr {($index + 1) * $total / $chain_groups - 1}]]
  set here [centre [lindex $group 0]]
  set best ""
  foreach inst $core_flops {
    if {[lsearch -exact $used $inst] >= 0 || [llength [next_in_chain $inst]] != 1} continue
    set gap [distance $here [centre $inst]]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  lappend used $best
  set following [lindex [next_in_chain $best] 0]
  set net [[$best findITerm Q] getNet]
  foreach flop $group {
    set input [$flop findITerm SCD]
    $input disconnect
    $input connect $net
    set net [[$flop findITerm Q] getNet]
  }
  $following disconnect
  $following connect $net
  report_line "scan: [llength $group] flops after [$best getName], before [[$following getInst] getName]"
}

set moved_release 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release $name] && [lindex [dict get $release $name] 0] ne [$inst getLocation]} { incr moved_release }
}
report_line "release cells moved by placement: $moved_release"
write_db $out/2_clocked.odb

# ELECTRICAL REPAIR
# The release's cells are held, so the repair sizes and buffers the new logic
# alone. Its buffers are renamed as the ECO's.
set release_insts [lmap inst [$block getInsts] { expr {[dict exists $release [$inst getName]] ? $inst : [continue]} }]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design
report_line "release cells put back after repair_design: [put_back $release_insts $release]"
legalize [lmap inst [$block getInsts] { expr {[dict exists $release [$inst getName]] ? [continue] : $inst} }]
check_placement
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release $name] || [string match $prefix* $name] || [lsearch -exact $added $inst] >= 0} continue
  $inst rename ${prefix}$name
  incr renamed
}
report_line "repair buffers added before routing: $renamed"
set total 0
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]] || [lsearch -exact $added $inst] >= 0} { incr total }
}
report_line "cells added in all: $total"
report_line [format "elbow after: %s" [elbow_utilization]]

# TIMING AFTER PLACEMENT
estimate_parasitics -placement
report_line [format "placed: setup %.3f at slow, hold %.3f at fast" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
foreach line [path_group_slacks] { report_line "placed: $line" }
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells eco1_step_*]] -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_line [clock_span $new_flops $top_flops]
report_line "clock pins over slew: [clock_slew_violators]"
write_db $out/3_repaired.odb

# ROUTES OF THE CHANGED NETS
# Global routes of every net whose pins were added, moved or removed, and
# estimates from them for the flat timing before detailed routing.
global_route -start_incremental
set touched [touched_nets $release $release_nets]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
report_line "nets to route again: [llength $touched]"
global_route -end_incremental -verbose
estimate_parasitics -global_routing -spef_file $out/global_route.spef
add_unread_ports $out/global_route
report_line [format "global route: setup %.3f at slow, hold %.3f at fast" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
foreach line [path_group_slacks] { report_line "global route: $line" }
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_line [clock_span $new_flops $top_flops]
report_line "clock pins over slew: [clock_slew_violators]"
write_db $out/4_global_route.odb

# REPAIR AT GLOBAL ROUTE
# One round of setup and hold repair on the global routes, with the release's
# margins. Cells outside the estimator stay as they are, and only new and
# resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release $name] && ![string match u_estimator.* $name]} { lappend held $inst }
}
set before [cell_places]
set before_nets [net_pin_lists]
foreach inst $held { $inst setDoNotTouch 1 }
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.12
repair_timing -hold -hold_margin 0.07
report_line "release cells put back after repair_timing: [put_back $held $before]"
foreach inst $held {
  $inst setDoNotTouch 0
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

set moved_release 0
foreach inst $release_insts {
  if {[lindex [dict get $release [$inst getName]] 0] ne [$inst getLocation]} { incr moved_release }
}
report_line "release cells moved, estimator flops included: $moved_release"

set renamed 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  $inst rename ${prefix}[$inst getName]
  incr renamed
}
set changed {}
foreach net [touched_nets $before $before_nets] { dict set changed [$net getName] $net }
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -verbose
estimate_parasitics -global_routing -spef_file $out/placed.spef
add_unread_ports $out/placed
set total 0
foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]]} { incr total }
}
report_line "repair at global route: $renamed buffers, [dict size $changed] nets routed again, cells added in all $total"
report_line [format "elbow after repair: %s" [elbow_utilization]]
report_line [format "repaired: setup %.3f at slow, hold %.3f at fast, %.3f at slow" [worst_slack -max -corner slow] \
  [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
foreach line [path_group_slacks] { report_line "repaired: $line" }
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_line [clock_span $new_flops $top_flops]
report_line "clock pins over slew: [clock_slew_violators]"

report_line "nets without loads taken off: [drop_dangling_nets]"
write_db $::env(ECO_PLACED)
write_verilog $out/placed.v
close $summary
