# SIZING IN PLACE
# The ECO's repair holds the release's cells, so it cannot mend a release path
# that the new wires slowed by coupling. A gate on a path under the target
# takes the next stronger cell of its kind where that fits on its own origin,
# into free sites on its right, so that no cell moves; a change that worsens
# the worst slack or gains no total negative slack is taken back. Clock
# buffers keep their sizes. (Sizing the ECO's cells beyond their places, for
# the legalizer to place, led to a route with 384 shorts in one trial.) Run
# with the fillers removed.
proc stronger {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem drive]} { return "" }
  foreach next {2 4 8 16} {
    if {$next <= $drive} continue
    set candidate [[ord::get_db] findMaster $stem$next]
    if {$candidate ne "NULL"} { return $candidate }
  }
  return ""
}

# Cells and row ends by row, for the test of free sites
proc occupancy {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ends [$box yMin] [list [$box xMin] [$box xMax]]
  }
  list $taken $ends
}

proc fits {inst master occupancy} {
  lassign $occupancy taken ends
  set box [$inst getBBox]
  set from [$box xMin]
  set to [expr {$from + [$master getWidth]}]
  set y [$box yMin]
  if {[$master getHeight] != [[$inst getMaster] getHeight]} { return 0 }
  set inside 0
  foreach span [expr {[dict exists $ends $y] ? [dict get $ends $y] : {}}] {
    if {$from >= [lindex $span 0] && $to <= [lindex $span 1]} { set inside 1 }
  }
  if {!$inside} { return 0 }
  foreach entry [dict get $taken $y] {
    lassign $entry left right other
    if {$other ne $inst && $left < $to && $right > $from} { return 0 }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} continue
    set hard [$blockage getBBox]
    if {[$hard xMin] < $to && [$hard xMax] > $from && [$hard yMin] < [$box yMax] && [$hard yMax] > $y} { return 0 }
  }
  return 1
}

proc size_in_place {target} {
  set sized 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set occupancy [occupancy]
    set tried {}
    set gained 0
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 300 -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
      foreach pin [[$end path] pins] {
        if {![$pin is_driver]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [dict exists $tried $inst]} continue
        if {[[$inst getMaster] isBlock]} continue
        set output [[sta::sta_to_db_pin $pin] getNet]
        if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
        dict set tried $inst 1
        set old [$inst getMaster]
        set new [stronger $old]
        if {$new eq "" || ![fits $inst $new $occupancy]} continue
        set worst [worst_slack -max -corner slow]
        set total [total_negative_slack -max -corner slow]
        set cell [get_cells [get_full_name [$pin instance]]]
        replace_cell $cell [$new getName]
        if {[worst_slack -max -corner slow] < $worst - 0.0005 || [total_negative_slack -max -corner slow] < $total + 0.001} {
          replace_cell $cell [$old getName]
          continue
        }
        set occupancy [occupancy]
        incr gained
      }
    }
    incr sized $gained
    if {!$gained} break
  }
  return $sized
}

# Drivers over their capacitance limit, by the timer's report of violators
proc capacitance_violators {} {
  sta::redirect_string_begin
  with_scan_free { report_check_types -max_capacitance -violators }
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  lsort -unique $pins
}

# A cell whose output is over its capacitance limit takes the next stronger
# cell of its kind where that fits in place, as for timing.
proc size_for_load {} {
  set occupancy [occupancy]
  set sized 0
  foreach name [capacitance_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set new [stronger [$inst getMaster]]
    if {$new eq "" || ![fits $inst $new $occupancy]} continue
    replace_cell [get_cells [get_full_name [$pin instance]]] [$new getName]
    set occupancy [occupancy]
    incr sized
  }
  return $sized
}

# Clock pins over their slew limit
proc clock_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  regexp -all -line {/CLK\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $text
}

# DRIVERS FOR LONG NETS
set ::drive_count 0

# A buffer of master beside the net's driver (an iterm), which takes all the
# net's loads
proc insert_drive {net driver master prefix} {
  set name ${prefix}drive_[incr ::drive_count]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
  foreach other [$net getITerms] {
    if {$other eq $driver} continue
    set pin_name [[$other getMTerm] getName]
    set inst [$other getInst]
    $other disconnect
    [$inst findITerm $pin_name] connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}
# A net on a path under the target whose load is at least min_cap gets a
# buffer of the master cell beside its driver, which takes all its loads; the
# driver keeps its cell and place. With min_slew given, only a one-fold driver
# whose slew is at least min_slew gets one. A net that such a buffer drives
# already gets no second one. Returns the buffers added.
proc drive_nets {target cell min_cap min_slew prefix} {
  set master [[ord::get_db] findMaster $cell]
  set done {}
  set added {}
  foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 300 -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
    foreach pin [[$end path] pins] {
      if {![$pin is_driver]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $done [$net getName]]} continue
      dict set done [$net getName] 1
      set driver [$iterm getInst]
      if {[[$driver getMaster] isBlock] || [string match ${prefix}drive_* [$driver getName]]} continue
      if {$min_slew ne "" && ![string match *_1 [[$driver getMaster] getName]]} continue
      if {[get_property [get_nets -of_objects $pin] capacitance] < $min_cap} continue
      if {$min_slew ne "" && [get_property $pin slew_max] < $min_slew} continue
      lappend added [insert_drive $net $iterm $master $prefix]
    }
  }
  return $added
}
# The router's detours put up to 0.3 pF on release nets that a one-fold
# buffer drives: such a net whose load exceeds min_cap gets an eight-fold
# buffer.
proc drive_long_nets {target min_cap prefix} {
  drive_nets $target sg13g2_buf_8 $min_cap "" $prefix
}
# A one-fold gate that the router's detours loaded (a release a21oi_1 on the
# crossing read path of u_cdc, 0.069 pF and 0.9 ns of slew) is slow at any
# load that a stronger cell would shrug off, and sizing in place finds no
# room around it. Such a driver, with a load of at least min_cap and a slew
# of at least min_slew, gets a four-fold buffer.
proc drive_weak_nets {target min_cap min_slew prefix} {
  drive_nets $target sg13g2_buf_4 $min_cap $min_slew $prefix
}

# The functional constraints hold scan_en at 0, and the timer then leaves the
# slew of its nets out. Limits hold in every mode, so checks and repairs of
# slew and load run with it free.
proc with_scan_free {script} {
  set port [get_ports -quiet scan_en]
  if {[llength $port]} { unset_case_analysis $port }
  set code [catch {uplevel 1 $script} result]
  if {[llength $port]} { set_case_analysis 0 $port }
  return -code $code $result
}

# Nets over a load or slew limit, by the timer's report of violators; a
# violating input names its net's driver. Scan enable pins count from 90% of
# the cells' slew limit at the slow corner (the library's 2.5074 ns): the
# sign-off's extraction read them 3% slower than this one, over the limit
# where the repair saw none.
set ::scan_enable_slew_limit 2.5074
proc overloaded_nets {} {
  sta::redirect_string_begin
  with_scan_free { report_check_types -max_capacitance -max_slew -violators }
  set text [sta::redirect_string_end]
  set nets {}
  with_scan_free {
    foreach pin [get_pins -quiet */SCE] {
      if {[get_property $pin slew_max] < 0.9 * $::scan_enable_slew_limit} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
  }
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] $net
  }
  dict values $nets
}

# A net over its load or slew limit that sizing in place could not mend gets
# an eight-fold buffer beside its driver, which takes all its loads. Returns
# the buffers added.
proc drive_overloaded_nets {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set added {}
  foreach net [overloaded_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    lappend added [insert_drive $net $driver $master $prefix]
  }
  return $added
}
