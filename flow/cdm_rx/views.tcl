# Timing and abstract views of the routed partition, one corner a session,
# because a session with several corners gives every view the slow
# clock-to-output. The constraints leave out the port drivers and keep
# scan_en free, so that the top sees every arc.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CDM_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/6_final.spef]} {
  source $::env(SCALED_SPEF_TCL)
  # The views carry the corner's capacitance as the sign-off extracts it.
  set scaled [scaled_spef $::env(RESULTS_DIR)/6_final.spef $::env(VIEW_CAP_SCALE) $::env(VIEW_DIR)/${corner}_scaled.spef]
  read_spef $scaled
  file delete $scaled
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name cdm_rx_$corner $::env(VIEW_DIR)/cdm_rx_$corner.lib

# The budget model of the top's repair counts from the mean clock arrival at
# the registers, as the port budgets do.
set arrival_file [open $::env(VIEW_DIR)/cdm_rx_$corner.arrival w]
puts $arrival_file [format %.4f [mean_clock_arrival clk]]
close $arrival_file
# ABSTRACT
# Metal1 to Metal5 are blocked whole, since the partition owns them. TopMetal1
# keeps its exact shapes (the supply straps), so that the top can route over
# the partition between the strap pairs.
if {$corner eq "typ"} {
  set lef_path $::env(VIEW_DIR)/cdm_rx.lef
  set exact_path $::env(VIEW_DIR)/cdm_rx_exact.lef
  write_abstract_lef -bloat_occupied_layers $lef_path
  write_abstract_lef $exact_path

  set exact_file [open $exact_path]
  set exact_text [read $exact_file]
  close $exact_file
  set obs_text [string range $exact_text [string first "  OBS" $exact_text] end]
  regexp {LAYER TopMetal1 ;\n((?:\s+RECT[^\n]*\n)+)} $obs_text -> top_rects

  set lef_file [open $lef_path]
  set lef_text [read $lef_file]
  close $lef_file
  set obs_start [string first "  OBS" $lef_text]
  set lef_obs [string range $lef_text $obs_start end]
  set lef_count [regsub {(LAYER TopMetal1 ;\n)(?:\s+RECT[^\n]*\n)+(\s+(?:LAYER|END))} $lef_obs "\\1$top_rects\\2" lef_obs]
  set lef_text [string range $lef_text 0 [expr {$obs_start - 1}]]$lef_obs
  if {$lef_count != 1} {
    error "abstract: TopMetal1 blockage not found in $lef_path"
  }
  set lef_file [open $lef_path w]
  puts -nonewline $lef_file $lef_text
  close $lef_file
  file delete $exact_path
}
