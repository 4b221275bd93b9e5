# Timing and abstract views of the routed top for chip integration, one corner
# a session. The partitions are timed through their own views.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CDM_SDC)
set_propagated_clock [all_clocks]
source $::env(SCALED_SPEF_TCL)
set scaled [scaled_spef $::env(RESULTS_DIR)/6_final.spef $::env(VIEW_CAP_SCALE) $::env(VIEW_DIR)/${corner}_scaled.spef]
read_spef $scaled
file delete $scaled
write_timing_model -library_name cdm_top_$corner $::env(VIEW_DIR)/cdm_top_$corner.lib

# ABSTRACT
# Every layer up to TopMetal1 is blocked whole, and TopMetal2 keeps its straps.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cdm_top.lef
}
