set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set misses {}

proc note {text} {
  puts $::report $text
  puts $text
}

proc miss {text} {
  lappend ::misses $text
  note "MISS $text"
}

# A property of an untimed pin comes back as infinite or empty, and counts as none here.
proc number {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} { return $value }
  return ""
}

proc pin_property {pin name} {
  number [get_property $pin $name]
}

proc format_ns {value} {
  if {$value eq ""} { return "-" }
  format %.3f $value
}

proc worst {values side} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} { return "" }
  tcl::mathfunc::$side {*}$values
}

set report [open $out/${mode}_${corner}.rpt w]
note "flat timing, mode $mode, corner $corner"

# LIBRARIES AND NETLISTS
# A timer that keeps a layout database needs the abstracts, and flattens the
# design on link unless told to keep the partition pins.
set link_options {}
if {[info commands read_lef] ne ""} {
  foreach lef $::env(FLAT_LEFS) { read_lef $lef }
  set link_options -hier
}
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist [list $::env(RX_NETLIST) $::env(TOP_NETLIST)] {
  if {![file readable $netlist]} { error "missing netlist $netlist" }
  read_verilog $netlist
}
link_design {*}$link_options cdm_top

# The top is flat, so its only hierarchical cells are the partition instances.
set instances [lsort [lmap cell [get_cells -filter "is_hierarchical == 1" *] { get_full_name $cell }]]
if {[llength $instances] != 4} { error "expected four partition instances, found: $instances" }

# PARASITICS
# The flow extracts at nominal. The slow corner reads capacitance 12% high and
# the fast corner 12% low, as sign-off extracts them, through a copy whose unit
# line is scaled.
set cap_scale $::env(FLAT_CAP_SCALE)

source [file join [file dirname [info script]] scaled_spef.tcl]

set spef_directory $out/spef_$corner
file mkdir $spef_directory
read_spef [scaled_spef $::env(TOP_SPEF) $cap_scale $spef_directory/top.spef]
set rx_spef [scaled_spef $::env(RX_SPEF) $cap_scale $spef_directory/rx.spef]
foreach instance $instances { read_spef -path $instance $rx_spef }

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no parasitic annotation summary"
}
# An output pin on no net (an unused inverted output) has no wire to
# annotate; every other unannotated driver counts.
set listed [lindex [regexp -inline {Found \d+ unannotated drivers\.\n(.*?)(?:Found|$)} $annotation] 1]
set unconnected 0
foreach name [split [string trim $listed] \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {[llength $pin] && ![llength [get_nets -quiet -of_objects $pin]]} { incr unconnected }
}
set unannotated [expr {$unannotated - $unconnected}]
if {$unconnected} { note "parasitics: $unconnected output pins on no net left out" }
note "parasitics: C scaled by $cap_scale, $unannotated unannotated and $partial partially annotated drivers"
if {$unannotated || $partial} {
  puts $report $annotation
  error "nets without parasitics: $unannotated unannotated, $partial partial"
}

# CONSTRAINTS
# The SDC sources the port budget helper, which needs the built tree and the
# parasitics to find the mean clock arrival. The top's own ports count from the
# mean over the top's registers, as in the top's sign-off, where the partitions
# are timing views. Taken over all flat registers, the partitions' later
# arrivals would shift every top port by about 0.1 ns.
proc top_mean_arrival {clock} {
  set off {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set own [dict filter $pins script {pin time} { expr {[string first / [get_full_name [$pin instance]]] < 0} }]
    set mean [::clock_arrival::mean $own]
    dict for {pin time} $own { dict lappend off $pin [expr {abs($time - $mean)}] }
  }
  if {![dict size $off]} { error "no register of the top found for the port budgets" }
  set ranked [lmap {pin gaps} $off { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
  list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}
set ::clock_tree_built 1
set channel [open constraints/cdm_top/$mode.sdc]
set constraints [read $channel]
close $channel
if {![regsub -all {\[at_mean_arrival } $constraints {[top_mean_arrival } constraints]} {
  error "constraints/cdm_top/$mode.sdc sets no port budget"
}
eval $constraints
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1

with_output_to_variable text { report_worst_slack -max -digits 3 }
regexp {(-?[0-9.]+)} $text -> setup_wns
with_output_to_variable text { report_worst_slack -min -digits 3 }
regexp {(-?[0-9.]+)} $text -> hold_wns
note "worst setup slack $setup_wns, worst hold slack $hold_wns"
if {$setup_wns < 0} { miss "setup $setup_wns" }
if {$hold_wns < 0} { miss "hold $hold_wns" }

proc write_paths {file args} {
  with_output_to_variable text [list report_checks {*}$args -digits 3]
  set channel [open $file w]
  puts $channel $text
  close $channel
}

write_paths $out/${mode}_${corner}_setup.paths -path_delay max -group_path_count 5 -sort_by_slack
write_paths $out/${mode}_${corner}_hold.paths -path_delay min -group_path_count 5 -sort_by_slack

# CLOCK TREE
# Latency is midway between the early and the late arrival at each register's
# clock pin. Macros are left out, because the SRAMs may be clocked early on
# purpose.
proc latency {pin} {
  set late [pin_property $pin arrival_max_rise]
  set early [pin_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} { return "" }
  expr {($late + $early) / 2}
}

proc register_latencies {clock} {
  set found {}
  foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]} continue
    set name [get_full_name $pin]
    set owner top
    regexp {^(u_rx\d+)/} $name -> owner
    set value [latency $pin]
    dict lappend found $owner $value
    if {$value ne "" && (![info exists ::latest($clock)] || $value > [lindex $::latest($clock) 0])} {
      set ::latest($clock) [list $value $name]
    }
  }
  return $found
}

set insertion_limit 5.1
set skew_limit 0.7
note "\nclock latency from the clock port to the register clock pins (ns)"
note [format "%-6s %-8s %7s %7s %7s %7s" clock part sinks min mean max]
foreach clock [lmap item [all_clocks] { get_full_name $item }] {
  set latencies [register_latencies $clock]
  set everything {}
  foreach part [lsort [dict keys $latencies]] {
    set values [dict get $latencies $part]
    set timed [lsearch -all -inline -not -exact $values ""]
    if {[llength $timed] < [llength $values]} { miss "$clock: [expr {[llength $values] - [llength $timed]}] registers of $part have no clock arrival" }
    set mean [expr {[tcl::mathop::+ {*}$timed] / [llength $timed]}]
    dict set mean_latency $clock $part $mean
    lappend everything {*}$timed
    note [format "%-6s %-8s %7d %7.3f %7.3f %7.3f" $clock $part [llength $timed] [worst $timed min] $mean [worst $timed max]]
  }
  set insertion [worst $everything max]
  set skew [expr {$insertion - [worst $everything min]}]
  note [format "%-6s %-8s %7d insertion %.3f, skew %.3f, latest at %s" $clock all [llength $everything] $insertion $skew [lindex $::latest($clock) 1]]
  if {$clock eq "clk" && $mode eq "func"} {
    if {$insertion > $insertion_limit} { miss "clk insertion [format_ns $insertion] > $insertion_limit" }
    if {$skew > $skew_limit} { miss "clk skew [format_ns $skew] > $skew_limit" }
  }
}

# PARTITION PORTS
# Slack is the worst of the paths through each group's pins. The external
# delay is counted from the mean clock arrival at the instance's registers,
# which is how the partition's own budget counts it. For outputs it follows
# from the required time at the pin, less the period and the uncertainty.
set port_groups {
  command  input  {cmd_*}
  strobes  input  {seq_*}
  reset    input  {rst_n}
  spectra  input  {sp_*}
  response output {rsp_*}
  status   output {st_*}
  scan_in  input  {scan_in* scan_en test_mode}
  scan_out output {scan_out*}
}
set timed_groups(func) {command strobes reset spectra response status}
set timed_groups(shift) {scan_in scan_out}

# Budgets of the partition's constraint file, maximum and minimum
set budget(func,command) {6.0 0.0}
set budget(func,strobes) {6.0 0.0}
set budget(func,reset) {4.9 0.1}
set budget(func,spectra) {4.5 -0.4}
set budget(func,response) {5.5 -0.1}
set budget(func,status) {5.5 -0.1}
set budget(func,scan_in) {5.5 0.0}
set budget(func,scan_out) {5.5 -0.1}
foreach {group direction patterns} $port_groups {
  set budget(shift,$group) [expr {$direction eq "input" ? {13.0 0.0} : {10.0 -0.1}}]
}
set budget(shift,spectra) {13.0 -0.4}

# Not every timer keeps timing on a hierarchical pin. Where none of the first
# instance's pins has any, the partition's cells on each pin's net stand in for
# it: the first loads of an input, the driver of an output. An output that the
# netlist drives through an assign has no driver on its own net there, and
# counts as a miss.
set hierarchical_timing 0
foreach pin [get_pins [lindex $instances 0]/*] {
  if {[pin_property $pin slack_max] ne ""} {
    set hierarchical_timing 1
    break
  }
}

# Timers differ in how a name pattern matches a bus bit or an escaped Verilog
# name, so an object is looked up by its name, then by the part ahead of the
# first bracket with a wildcard, and the name compared in full without escapes.
proc named {kind name} {
  set bare [string map {\\ {}} $name]
  set cut [string first {[} $bare]
  set wide [expr {$cut < 0 ? $bare : "[string range $bare 0 [expr {$cut - 1}]]*"}]
  foreach pattern [list $bare $wide] {
    foreach object [get_$kind -quiet $pattern] {
      if {[string map {\\ {}} [get_full_name $object]] eq $bare} { return $object }
    }
  }
  return ""
}

proc timing_points {pin direction} {
  if {$::hierarchical_timing} { return [list $pin] }
  set net [named nets [get_full_name $pin]]
  if {$net eq ""} {
    miss "no net inside [get_full_name $pin]"
    return {}
  }
  set points {}
  foreach leaf [get_pins -of_objects $net] {
    if {[get_property $leaf direction] eq $direction} { lappend points $leaf }
  }
  if {$direction eq "output" && ![llength $points]} { miss "no driver found inside [get_full_name $pin]" }
  return $points
}

proc uncertainty {pin delay} {
  with_output_to_variable text [list report_checks -through $pin -path_delay $delay -digits 6]
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value]} { return [expr {abs($value)}] }
  return 0.0
}

set period [get_property [get_clocks clk] period]
note "\npartition ports: worst slack and external delay against the partition budget (ns)"
note [format "%-6s %-9s %8s %8s %9s %7s %9s %7s" instance group setup hold "ext max" budget "ext min" budget]
foreach instance $instances {
  set mean [dict get $mean_latency clk $instance]
  foreach {group direction patterns} $port_groups {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins $instance/$pattern] { lappend pins {*}[timing_points $pin $direction] }
    }
    set setup {}
    set hold {}
    set late {}
    set early {}
    foreach pin $pins {
      lappend setup [pin_property $pin slack_max]
      lappend hold [pin_property $pin slack_min]
      foreach edge {rise fall} {
        set arrival_late [pin_property $pin arrival_max_$edge]
        set arrival_early [pin_property $pin arrival_min_$edge]
        set slack_late [pin_property $pin slack_max_$edge]
        set slack_early [pin_property $pin slack_min_$edge]
        if {$direction eq "input"} {
          if {$arrival_late ne "" && $slack_late ne ""} { lappend late [expr {$arrival_late - $mean}] }
          if {$arrival_early ne "" && $slack_early ne ""} { lappend early [expr {$arrival_early - $mean}] }
        } else {
          if {$arrival_late ne "" && $slack_late ne ""} { lappend late [list $pin [expr {$arrival_late + $slack_late}]] }
          if {$arrival_early ne "" && $slack_early ne ""} { lappend early [list $pin [expr {$arrival_early - $slack_early}]] }
        }
      }
    }
    set setup [worst $setup min]
    set hold [worst $hold min]
    lassign $budget($mode,$group) budget_max budget_min

    # Output delay from the tightest required time at the pin
    if {$direction eq "output"} {
      set external_max ""
      if {[llength $late]} {
        lassign [lindex [lsort -real -index 1 $late] 0] pin required
        set external_max [expr {$period + $mean - [uncertainty $pin max] - $required}]
      }
      set external_min ""
      if {[llength $early]} {
        lassign [lindex [lsort -real -decreasing -index 1 $early] 0] pin required
        set external_min [expr {$mean + [uncertainty $pin min] - $required}]
      }
    } else {
      set external_max [worst $late max]
      set external_min [worst $early min]
    }

    note [format "%-8s %-9s %8s %8s %9s %7.2f %9s %7.2f" $instance $group [format_ns $setup] [format_ns $hold] \
      [format_ns $external_max] $budget_max [format_ns $external_min] $budget_min]
    if {$external_max ne "" && $external_max > $budget_max} { miss "$instance $group arrives [format_ns $external_max] > $budget_max" }
    if {$external_min ne "" && $external_min < $budget_min} { miss "$instance $group arrives [format_ns $external_min] < $budget_min" }
    if {$group in $timed_groups($mode) && ($setup eq "" || $hold eq "")} { miss "$instance $group has no timed path" }
    if {$setup ne "" && $setup < 0} { miss "$instance $group setup $setup" }
    if {$hold ne "" && $hold < 0} { miss "$instance $group hold $hold" }
  }
}

# RESET
# The synchronized core reset reaches every partition flop's asynchronous
# reset, so recovery and removal are read per instance. In shift the tester
# owns the reset and its removal check is dropped, so neither is required there.
proc check_slack {pin delay} {
  with_output_to_variable text [list report_checks -through $pin -path_delay $delay -path_group asynchronous -format end -digits 6 -no_line_splits]
  if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} { return $slack }
  return ""
}

note "\nreset at each instance (ns)"
note [format "%-8s %9s %9s" instance recovery removal]
foreach instance $instances {
  set pin [timing_points [get_pins $instance/rst_n] input]
  set recovery [check_slack $pin max]
  set removal [check_slack $pin min]
  note [format "%-8s %9s %9s" $instance [format_ns $recovery] [format_ns $removal]]
  if {$mode eq "func" && ($recovery eq "" || $removal eq "")} { miss "$instance rst_n has no recovery or removal check" }
  if {$recovery ne "" && $recovery < 0} { miss "$instance recovery $recovery" }
  if {$removal ne "" && $removal < 0} { miss "$instance removal $removal" }
}
write_paths $out/${mode}_${corner}_reset.paths -through [timing_points [get_pins [lindex $instances 0]/rst_n] input] -path_delay min_max -path_group asynchronous

# SRAM READ PATHS
# Every 512x64 data output against its capture flop. The clock columns show
# how early the macro is clocked against the flop.
note "\n512x64 read paths (ns)"
note [format "%-32s %-13s %8s %8s %8s  %s" macro output setup "A_CLK" capture "capture flop"]
foreach macro [lsort [lmap cell [get_cells -hier -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] { get_full_name $cell }]] {
  set slacks {}
  foreach pin [get_pins $macro/A_DOUT*] { lappend slacks [list $pin [pin_property $pin slack_max]] }
  set slacks [lsearch -all -inline -not -index 1 $slacks {}]
  if {![llength $slacks]} {
    miss "$macro has no timed read path"
    continue
  }
  lassign [lindex [lsort -real -index 1 $slacks] 0] pin slack
  with_output_to_variable text [list report_checks -from $pin -path_delay max -format end -digits 6 -no_line_splits]
  set flop "-"
  set flop_latency ""
  if {[regexp -line {^(\S+)/[^/\s]+ \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $text -> flop]} {
    set flop_latency [worst [lmap clock_pin [get_pins -of_objects [named cells $flop] -filter "is_clock == 1"] { latency $clock_pin }] max]
  }
  set macro_latency [latency [get_pins $macro/A_CLK]]
  note [format "%-32s %-13s %8s %8s %8s  %s" $macro [file tail [get_full_name $pin]] [format_ns $slack] [format_ns $macro_latency] [format_ns $flop_latency] $flop]
  if {$slack < 0} { miss "$macro read $slack" }
}

# VERDICT
note "\nflat timing $mode $corner: [llength $misses] misses"
close $report
if {[llength $misses]} { exit 1 }
