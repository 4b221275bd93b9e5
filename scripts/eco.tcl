# Timing ECO on a routed level, judged with its own extracted parasitics at
# both corners (capacitance scaled as sign-off extracts them).

# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
source $::env(ROUTE_LAYERS)
set out $::env(ECO_DIR)
file mkdir $out

# PARASITICS
source [file join [file dirname [info script]] scaled_spef.tcl]

proc extract {name} {
  set out $::out
  set ::extraction $name
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$name.spef
  read_spef -corner slow [scaled_spef $out/$name.spef 1.12 $out/${name}_slow.spef]
  read_spef -corner fast [scaled_spef $out/$name.spef 0.88 $out/${name}_fast.spef]
}

proc slacks {label} {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set hold_slow [worst_slack -min -corner slow]
  puts [format "ECO %s setup %.3f hold %.3f hold_slow %.3f tns %.3f" $label $setup $hold $hold_slow \
    [total_negative_slack -max -corner slow]]
}

extract round0
slacks "round 0"
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10

# ROUTING OF CHANGES
# The nets of every cell that was added, resized or moved since the placement
# was taken are routed again, and the level is extracted again.
proc placement {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

proc route_changes {before name label} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO $label routes [dict size $touched] nets again"
  global_route -end_incremental

  detailed_route -output_drc $::out/eco_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract $name
  slacks $label
}

# REPAIR
# A round repairs with the parasitics of the last extraction, places the
# changed cells, routes them again and extracts again. Rounds stop once both
# corners keep their targets. The margins cover the sign-off's own extraction
# and via resistance.
proc round {number} {
  set before [placement]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.12
  repair_timing -hold -hold_margin 0.07
  detailed_placement
  check_placement
  route_changes $before round$number "round $number"
}

file copy -force $::env(ROUTE_DRC) $out/eco_drc.rpt

# A level with a designed clock trims its taps on the routed clock first.
if {[info exists ::env(CLOCK_TRIM)]} { source $::env(CLOCK_TRIM) }

set setup_target 0.08
set hold_target 0.05
for {set number 1} {$number <= 3} {incr number} {
  if {[worst_slack -max -corner slow] >= $setup_target && [worst_slack -min -corner fast] >= $hold_target
      && [worst_slack -min -corner slow] >= $hold_target} break
  round $number
}

check_antennas -report_file $out/antennas.log
if {![design_is_routed]} { error "nets left unrouted by the ECO" }
write_db $::env(ECO_OUT)
file copy -force $out/$::extraction.spef $out/after.spef
file copy -force $out/${::extraction}_slow.spef $out/after_slow.spef
file copy -force $out/${::extraction}_fast.spef $out/after_fast.spef
slacks after
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
