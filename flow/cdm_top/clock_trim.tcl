# CLOCK TRIM
# The trunk's taps were balanced on placement estimates, and after routing
# their groups came out up to 0.7 ns apart (run R10). On the routed and
# extracted clock each tap's delay cells are chosen again at the slow corner,
# so that the mean latency of every partition's registers and of the top's
# ungated and gated registers meet, and the packer banks lead their capture
# flops by 0.5 ns. A second pass corrects what the first one's new wires moved.
source [file join [file dirname [info script]] clock_cells.tcl]
set ::trim_block [ord::get_db_block]
if {[$::trim_block findInst clk_trunk_tap_elbow] eq "NULL"} { return }

# A tap's buffer has a large input, so the finest steps are strong buffers.
set ::trim_delays [lmap name {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} { [ord::get_db] findMaster $name }]
# Delays at the slow corner of the kinds that the clock may not hold yet
set ::trim_guess {sg13g2_dlygate4sd3_1 0.5 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_2 0.12 sg13g2_buf_4 0.09 sg13g2_buf_8 0.07}
set ::trim_file [open $::env(CLOCK_TRIM_ARRIVAL)]
set ::partition_mean [string trim [read $::trim_file]]
close $::trim_file
# About the shortest delay step that a tap takes
set ::trim_tolerance 0.1
set ::packer_lead 0.5

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc trim_pin {inst pin} {
  get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin
}

# The tap that a register's clock comes through, found up the tree
proc tap_behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [trim_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {^clk_trunk_tap_[a-z0-9_]+$} [$inst getName]] && ![string match *_delay_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Mean late arrival of the registers behind each of the two elbow taps
proc tap_means {} {
  foreach tap {clk_trunk_tap_elbow clk_trunk_tap_gates} {
    set total($tap) 0.0
    set count($tap) 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set tap [tap_behind $clock]
    if {![info exists total($tap)]} continue
    set total($tap) [expr {$total($tap) + [get_property [trim_pin $inst CLK] arrival_max_rise]}]
    incr count($tap)
  }
  set means {}
  foreach tap [array names total] { dict set means $tap [expr {$total($tap) / $count($tap)}] }
  return $means
}

# The packer's capture flop of each bank, on its first read bit
proc packer_pairs {} {
  set pairs {}
  foreach bank {0 1} {
    set macro [[ord::get_db_block] findInst u_packer.u_bank$bank.u_macro]
    foreach iterm [[[$macro findITerm A_DOUT\[0\]] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend pairs [list $macro [$iterm getInst]] }
    }
  }
  return $pairs
}

proc packer_lead {} {
  set lead 1e9
  foreach pair [packer_pairs] {
    lassign $pair macro flop
    set lead [expr {min($lead, [get_property [trim_pin $flop CLK] arrival_max_rise]
                               - [get_property [trim_pin $macro A_CLK] arrival_max_rise])}]
  }
  return $lead
}

# Mean late arrival of the registers behind each clock gate
proc gate_means {} {
  set means {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
    set total 0.0
    set count 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      foreach iterm [registers_below $load] {
        set total [expr {$total + [get_property [trim_pin [$iterm getInst] CLK] arrival_max_rise]}]
        incr count
      }
    }
    if {$count} { dict set means [$gate getName] [expr {$total / $count}] }
  }
  return $means
}

# The register clock pins that a clock pin leads to, through the tree's cells
proc registers_below {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} { return [list $iterm] }
  set output [trim_driver_of $inst]
  if {$output eq "NULL"} { return {} }
  set found {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} { lappend found {*}[registers_below $load] }
  }
  return $found
}

proc trim_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

proc gate_spread {} {
  set values [dict values [gate_means]]
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Each group's mean latency, the partitions' from their clock pins
proc group_means {} {
  set means [tap_means]
  foreach name {u_rx0 u_rx1 u_rx2 u_rx3} {
    dict set means clk_trunk_tap_$name [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $::partition_mean}]
  }
  return $means
}

proc trim_report {label} {
  set means [group_means]
  set line "ECO trim $label:"
  dict for {tap mean} $means { append line [format " %s %.3f" [string map {clk_trunk_tap_ ""} $tap] $mean] }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  set gates [gate_spread]
  puts [format "%s, spread %.3f, gates %.3f apart, packer lead %.3f" $line $spread $gates [packer_lead]]
  return [list [expr {max($spread, $gates)}] [packer_lead]]
}

# The delay cells ahead of a tap's or gate's clock input, from it back, each
# with its delay
proc input_chain {inst pin prefix} {
  set chain {}
  set input [$inst findITerm $pin]
  while {1} {
    set driver [trim_driver [$input getNet]]
    if {$driver eq "NULL" || ![string match ${prefix}_delay_* [[$driver getInst] getName]]} break
    set cell [$driver getInst]
    set delay [expr {[get_property [trim_pin $cell X] arrival_max_rise] - [get_property [trim_pin $cell A] arrival_max_rise]}]
    lappend chain [list $cell $delay]
    set input [$cell findITerm A]
  }
  return $chain
}

# A change of a tap's delay: where it must be earlier, cells nearest the tap
# go until it is no later than wanted, and then cells go in at the tap, the
# longest kind first, each by the delay that its copies in the clock show now.
# Timing after the change is left to the next extraction, since the changed
# nets keep stale parasitics.
proc retime_tap {tap change} {
  retime_input $tap A [$tap getName] $change
}

proc retime_input {inst pin prefix change} {
  set block [ord::get_db_block]
  set input [$inst findITerm $pin]
  foreach link [input_chain $inst $pin $prefix] {
    lassign $link cell delay
    if {$change >= 0} break
    set net [$input getNet]
    set upstream [[$cell findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set change [expr {$change + $delay}]
  }
  set index 0
  while {[$block findInst ${prefix}_delay_$index] ne "NULL"} { incr index }
  lassign [trunk_centre [$inst getBBox]] x y
  set kinds [lsort -real -decreasing -stride 2 -index 1 $::cell_delays]
  foreach {name delay} $kinds {
    set master [[ord::get_db] findMaster $name]
    # Only the shortest kind may pass the wanted delay, by at most half its own
    set finest [expr {$name eq [lindex $kinds end-1]}]
    while {$finest ? $change > $delay / 2 : $change >= $delay} {
      set net [$input getNet]
      $input disconnect
      $input connect [trunk_cell $master ${prefix}_delay_$index $x $y $net]
      incr index
      set change [expr {$change - $delay}]
    }
  }
}

# GATED GROUPS
# The gates' own tree reaches the gates up to 0.3 ns apart, and the trees behind
# them take 0.4 to 0.75 ns by their size and spread, so one tap cannot bring
# every gated register to the others (0.79 ns apart in run R28's first build).
# Delay cells ahead of each gate bring its registers to the latest gate's, and
# the gates' tap then moves them all with the other groups.
proc trim_gates {} {
  set block [ord::get_db_block]
  set means [gate_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {name mean} $means {
    set prefix clk_trunk_gate_[regsub -all {[^A-Za-z0-9]+} $name _]
    retime_input [$block findInst $name] CLK $prefix [expr {$latest - $mean}]
  }
}

proc trim_taps {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match clk_trunk_tap_* [$inst getName]] || [string match clk_trunk_gate_* [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }

  # Delay of each kind of delay cell, from its copies in the clock
  set ::cell_delays {}
  foreach master $::trim_delays {
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master || ![string match clk_trunk_tap_*_delay_* [$inst getName]]} continue
      set total [expr {$total + [get_property [trim_pin $inst X] arrival_max_rise] - [get_property [trim_pin $inst A] arrival_max_rise]}]
      incr count
    }
    dict set ::cell_delays [$master getName] [expr {$count ? $total / $count : [dict get $::trim_guess [$master getName]]}]
  }

  puts "ECO trim cell delays: $::cell_delays"
  trim_gates

  # The latest group sets the common target. Taking delay out of the gated
  # registers' tap instead would leave them later than the reference register
  # of the port budgets, which flat timing counts late.
  set means [group_means]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set lead [packer_lead]
  set shifts {}
  dict for {name mean} $means {
    dict set shifts $name [expr {$target - $mean}]
    puts [format "ECO trim %s: %+.3f ns" $name [expr {$target - $mean}]]
    retime_tap [$block findInst $name] [expr {$target - $mean}]
  }

  # Each bank's clock then leads its capture flop by the packer's lead
  set flop [lindex [lindex [packer_pairs] 0] 1]
  set flop_shift [dict get $shifts [tap_behind [$flop findITerm CLK]]]
  puts [format "ECO trim clk_trunk_tap_packer: %+.3f ns" [expr {$lead + $flop_shift - $::packer_lead}]]
  retime_tap [$block findInst clk_trunk_tap_packer] [expr {$lead + $flop_shift - $::packer_lead}]

  foreach inst [$block getInsts] {
    if {[string match clk_trunk_tap_* [$inst getName]] || [string match clk_trunk_gate_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  global_connect
}

# After the tree is built the taps are trimmed on estimates, so that hold
# repair sees the clock nearly balanced. After routing the ECO trims them on
# extracted parasitics, routing the changed nets again.
set routed [expr {[info commands route_changes] ne ""}]
if {!$routed} { estimate_parasitics -placement }
lassign [trim_report [expr {$routed ? "routed" : "placed"}]] spread lead
for {set pass 1} {$pass <= 2} {incr pass} {
  if {$spread <= $::trim_tolerance && $lead >= $::packer_lead - $::trim_tolerance} break
  if {$routed} {
    set before [placement]
    remove_fillers
    global_route -start_incremental
  }
  trim_taps
  detailed_placement
  check_placement
  if {$routed} {
    route_changes $before trim$pass "trim $pass"
  } else {
    estimate_parasitics -placement
  }
  lassign [trim_report "pass $pass"] spread lead
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. After a trim on the routed
# clock they are read again, so that the repair counts from the register that
# the sign-off will pick.
if {$routed} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  slacks "trimmed, constraints read again"
}
