# Cells and rows of the elbow, the box right of u_rx1 and above u_rx2, with
# fill left out
proc elbow_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [[[$block findInst u_rx1] getBBox] xMax]
  set y0 [[[$block findInst u_rx2] getBBox] yMax]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box yMin] < $y0} continue
    set rows [expr {$rows + double([$box xMax] - max([$box xMin], $x0)) * ([$box yMax] - [$box yMin])}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 || $y < $y0} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  format "%.0f um2 of cells in %.0f um2 of rows, %.1f%%" [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}] \
    [expr {100.0 * $cells / $rows}]
}

# Pins of a net by instance and pin name, and ports
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

# Signal nets of every cell that is new, or moved or resized since the
# release, nets whose pins differ from the release's, and nets with pins but
# no wire. The plan moves pins of unchanged flops onto nets that already have
# wires, and those wires miss the new pin.
# Place and master of every cell, and the pins of every net but the supply nets,
# as touched_nets compares them later
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}
proc net_pin_lists {} {
  set lists {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { dict set lists [$net getName] [net_pins $net] }
  }
  return $lists
}

proc touched_nets {release release_nets} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $release $name] && [dict get $release $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched $name $net
    } elseif {![dict exists $release_nets $name] || [dict get $release_nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict values $touched
}

# The estimates leave out the nets of unread input ports, which timing with
# the parasitics would take for unannotated, so they are added without load.
proc add_unread_ports {stem} {
  set unread {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [$bterm getIoType] eq "INPUT"} { lappend unread [$bterm getName] }
  }
  foreach corner {slow fast} {
    set channel [open ${stem}_$corner.spef a]
    foreach port $unread { puts $channel "\n*D_NET $port 0\n*CONN\n*P $port I\n*END" }
    close $channel
  }
}

proc index_of_max {values} {
  set found 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {[lindex $values $index] > [lindex $values $found]} { set found $index }
  }
  return $found
}

# Clock arrival of the new flops against the release's top flops: latest at
# the slow corner and earliest at the fast one, and how many new flops fall
# outside the release's span
proc clock_span {new_flops top_flops} {
  set pins {}
  foreach group [list $new_flops $top_flops] {
    set late {}
    set early {}
    foreach inst $group {
      set pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] -filter "name == CLK"]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    lappend pins $late $early
  }
  lassign $pins new_late new_early top_late top_early
  set latest [tcl::mathfunc::max {*}$top_late]
  set earliest [tcl::mathfunc::min {*}$top_early]
  set outside 0
  foreach late $new_late early $new_early {
    if {$late > $latest || $early < $earliest} { incr outside }
  }
  set new_latest [lindex $new_flops [index_of_max $new_late]]
  set new_earliest [lindex $new_flops [index_of_max [lmap value $new_early { expr {-$value} }]]]
  set top_latest [lindex $top_flops [index_of_max $top_late]]
  set top_earliest [lindex $top_flops [index_of_max [lmap value $top_early { expr {-$value} }]]]
  format "clock at the new flops latest %.3f (%s) earliest %.3f (%s) ns, at the release's top flops latest %.3f (%s) earliest %.3f (%s) ns, %d new flops outside" \
    [tcl::mathfunc::max {*}$new_late] [$new_latest getName] [tcl::mathfunc::min {*}$new_early] [$new_earliest getName] \
    $latest [$top_latest getName] $earliest [$top_earliest getName] $outside
}

# Worst setup at the slow corner and hold at the fast one, for paths into the
# step register, paths out of it into the squarers, and all others
proc path_group_slacks {} {
  set step_d [get_pins -quiet {u_estimator.step_data*/D}]
  set step_q [get_pins -quiet {u_estimator.step_data*/CLK}]
  set figures {}
  foreach {delay corner} {max slow min fast} {
    set into [find_timing_paths -to $step_d -path_delay $delay -corner $corner -group_path_count 1]
    set out_of [find_timing_paths -from $step_q -path_delay $delay -corner $corner -group_path_count 1]
    set other ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      if {[string match u_estimator.step_data* $from] || [string match u_estimator.step_data* $to]} continue
      set other $path
      break
    }
    foreach {label path} [list "into step_data" $into "step_data out" $out_of "others" $other] {
      if {$path eq ""} {
        lappend figures [format "%s %s none" $delay $label]
        continue
      }
      lappend figures [format "%s %s %.3f (%s -> %s)" $delay $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $figures
}

# The resizer shifts held neighbours of its buffers by a site or two. Cells
# are put back in the places of the dict, and the new cells are then
# legalized around them.
proc put_back {cells places} {
  set restored 0
  foreach inst $cells {
    set place [lindex [dict get $places [$inst getName]] 0]
    if {[$inst getLocation] ne $place} {
      $inst setLocation {*}$place
      incr restored
    }
  }
  return $restored
}

# Names of every instance, and the ECO's prefix for those added since. The
# router inserts antenna diodes under the release's own naming.
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

proc prefix_new {names} {
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    $inst rename eco1_[$inst getName]
    incr renamed
  }
  return $renamed
}

# A new or estimator flop whose inverted output lost its loads to the ECO's
# cells keeps a net that only that output touches. Such a net has no wire and
# no parasitics (flat timing counts its driver unannotated), so it is taken
# off. Returns the number of nets taken off.
proc drop_dangling_nets {} {
  set dangling 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set iterm [lindex [$net getITerms] 0]
    set owner [[$iterm getInst] getName]
    if {![$iterm isOutputSignal] || !([string match eco1_* $owner] || [string match u_estimator.* $owner])} continue
    $iterm disconnect
    odb::dbNet_destroy $net
    incr dangling
  }
  return $dangling
}
