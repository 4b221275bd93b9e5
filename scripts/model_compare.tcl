# Times a level's ports in one context, once on the routed netlist with its
# parasitics and once on its Liberty model, one session each. The model
# session then gives, per port group, how far the model's setup and hold
# requirements and clock-to-output times lie from the block's, and which
# checks the model has no arc for.

set level $::env(MODEL_LEVEL)
set side $::env(MODEL_SIDE)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set slew $::env(MODEL_SLEW)
set out $::env(MODEL_DIR)
file mkdir $out
set tag ${level}_${mode}_$corner
source [file join [file dirname [info script]] port_figures.tcl]

# DESIGN
if {$side eq "block"} {
  foreach lib $::env(MODEL_LIBS) { read_liberty $lib }
  read_db $::env(MODEL_ODB)
} else {
  foreach lef $::env(MODEL_LEFS) { read_lef $lef }
  read_liberty $::env(MODEL_LIB)

  # The wrapper has the block's ports, read from its netlist's header, and
  # the model as its only instance.
  set channel [open $::env(MODEL_NETLIST)]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names] && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $channel
  if {![llength $names]} { error "model: no ports in the header of $::env(MODEL_NETLIST)" }
  set wrapper $out/${tag}_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${level}_model ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $level u_model ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_model
}

# PARASITICS
source [file join [file dirname [info script]] scaled_spef.tcl]
# Capacitance is scaled as the sign-off extracts each corner, unless
# MODEL_CAP_SCALE names another factor.
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {[info exists ::env(MODEL_CAP_SCALE)]} { set cap_scale $::env(MODEL_CAP_SCALE) }
if {$side eq "block"} {
  set spef [scaled_spef $::env(MODEL_SPEF) $cap_scale $out/${tag}.spef]
  read_spef $spef
}

# CONTEXT
# The level's constraints of the mode as the views were written from them,
# with the port budgets counted from the clock edge at the port, so that both
# sessions hold exactly the same port delays. Uncertainty is taken out, so
# that the figures are the pure requirements at the pins. Every input gets
# the same transition, the clock pins too.
set ::env(SCAN_EN_FREE) 1
set ::env(NO_PORT_DRIVERS) 1
set ::clock_tree_built 0
set context constraints/$level/$mode.sdc
if {[info exists ::env(MODEL_SDC)]} { set context $::env(MODEL_SDC) }
read_sdc $context
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition $slew [all_inputs]
if {$::env(MODEL_DERATE) eq "none"} { unset_timing_derate }
if {$side eq "block"} {
  read_spef $spef
  file delete $spef
}

# PORT FIGURES
# For each port and clock: the setup and hold requirement at an input pin
# (before and after the clock edge at the clock pin), or the latest and
# earliest clock-to-output of an output, and the slack under the budgets.
proc path_figures {port direction clock delay} {
  set clock_object [get_clocks $clock]
  if {$direction eq "input"} {
    set ends [list -from $port -to $clock_object]
  } else {
    set ends [list -from $clock_object -to $port]
  }
  with_output_to_variable text {
    report_checks {*}$ends -path_delay $delay -format full -digits 6 -no_line_splits
  }
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} { return {} }
  set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {$direction eq "input"} {
    if {![regexp -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+\S+ \(in\)} $text -> at_pin]} { return {} }
    if {[llength $edges] < 4} {
      # An exception bounds the path, so there is no capture edge to count from.
      return [list $slack ""]
    }
    set capture [lindex $edges 3]
    if {$delay eq "max"} {
      return [list $slack [expr {$capture - $at_pin - $slack}]]
    }
    return [list $slack [expr {$at_pin - $slack - $capture}]]
  }
  regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival
  set launch [lindex $edges 1]
  return [list $slack [expr {$arrival - $launch}]]
}

set clock_ports [lmap port [get_ports -quiet [lmap clock [all_clocks] { get_full_name $clock }]] { get_full_name $port }]
set clock_names [lmap clock [all_clocks] { get_full_name $clock }]
set figures {}
foreach direction {input output} {
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach clock $clock_names {
      foreach delay {max min} {
        set result [path_figures $port $direction $clock $delay]
        if {[llength $result]} { lappend figures [list $name $direction $clock $delay {*}$result] }
      }
    }
  }
}

if {![llength $figures]} { error "model: no port of $level is timed on the $side side" }
write_figures $out/${tag}_$side.txt $figures
if {$side eq "block" || [info exists ::env(MODEL_FIGURES_ONLY)]} {
  puts "MODEL $level $mode $corner: [llength $figures] port checks of the $side written"
  exit 0
}

# COMPARISON
set block {}
foreach row [read_figures $out/${tag}_block.txt] { dict set block [lrange $row 0 3] [lrange $row 4 5] }
set model {}
foreach row $figures { dict set model [lrange $row 0 3] [lrange $row 4 5] }

# A port counts in the last group that names it, as the later budget wins.
set groups [concat {{*}} [lsearch -all -inline -not -exact [lmap entry [mode_entries signoff/$level.toml $mode] { dict get $entry name }] "*"]]
proc group_of {name} {
  set found "(other)"
  foreach patterns $::groups {
    if {[matches $patterns $name]} { set found [join $patterns ,] }
  }
  return $found
}

# The model's gain on the block: positive where it asks less of the top than
# the block does (optimistic), negative where it asks more (pessimistic).
set label {input,max setup input,min hold output,max clock-to-output output,min clock-to-output}
set summary {}
set missing {}
set extra {}
foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
  lassign $key name direction clock delay
  set kind "[dict get $label $direction,$delay] $delay"
  if {![dict exists $model $key]} {
    lappend missing "$name $clock [dict get $label $direction,$delay] ($delay)"
    continue
  }
  if {![dict exists $block $key]} {
    lappend extra "$name $clock [dict get $label $direction,$delay] ($delay)"
    continue
  }
  lassign [dict get $block $key] block_slack block_figure
  lassign [dict get $model $key] model_slack model_figure
  set gain [expr {$model_slack - $block_slack}]
  set group_key [list [group_of $name] $direction $clock $kind]
  if {![dict exists $summary $group_key]} {
    dict set summary $group_key [list 0 0.0 "" 0.0 "" "" ""]
  }
  lassign [dict get $summary $group_key] count most_optimistic optimistic_port most_pessimistic pessimistic_port low high
  incr count
  if {$gain > $most_optimistic && $gain >= 0.0001} {
    set most_optimistic $gain
    set optimistic_port $name
  }
  if {$gain < $most_pessimistic && $gain <= -0.0001} {
    set most_pessimistic $gain
    set pessimistic_port $name
  }
  if {$block_figure ne ""} {
    if {$low eq "" || $block_figure < $low} { set low $block_figure }
    if {$high eq "" || $block_figure > $high} { set high $block_figure }
  }
  dict set summary $group_key [list $count $most_optimistic $optimistic_port $most_pessimistic $pessimistic_port $low $high]
}

proc range_text {low high} {
  if {$low eq ""} { return "bounded" }
  format "%.3f..%.3f" $low $high
}

puts "\nMODEL $level $mode $corner, [file tail $context], input transition $slew ns, derates $::env(MODEL_DERATE), block capacitance x$cap_scale: model against block (ps; + optimistic for the top)"
puts [format "%-24s %-6s %-5s %-22s %5s %16s %8s %-26s %8s %s" group dir clock figure ports "block (ns)" optim port pessim port]
set tolerance 0.005
set faults 0
dict for {group_key values} [lsort -stride 2 -index 0 $summary] {
  lassign $group_key group direction clock kind
  lassign $values count most_optimistic optimistic_port most_pessimistic pessimistic_port low high
  if {$most_optimistic > $tolerance} { incr faults }
  if {[string length $group] > 24} { set group "[string range $group 0 20]..." }
  puts [format "%-24s %-6s %-5s %-22s %5d %16s %8.1f %-26s %8.1f %s" $group $direction $clock $kind $count [range_text $low $high] \
    [expr {$most_optimistic * 1000}] $optimistic_port [expr {$most_pessimistic * 1000}] $pessimistic_port]
}
puts "MODEL $level $mode $corner: [llength $missing] port checks of the block have no arc in the model"
foreach item $missing { puts "MODEL missing $item" }
puts "MODEL $level $mode $corner: [llength $extra] arcs of the model have no path in the block"
foreach item $extra { puts "MODEL extra $item" }

# VERDICT
# A pessimistic model costs the top margin only. An optimistic one, or a
# check that it leaves out, hides a miss from the top's timing.
puts "MODEL $level $mode $corner: $faults groups optimistic by more than [expr {$tolerance * 1000}] ps"
if {$faults || [llength $missing]} {
  error "model: the model of $level in $mode at $corner is optimistic in $faults groups and misses [llength $missing] checks"
}
puts "MODEL PASS $level $mode $corner"
