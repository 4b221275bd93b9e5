# Timing and abstract views of the routed top for chip integration, one mode
# and corner a session. The partitions are timed through their own views.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CDM_SDC)
set_propagated_clock [all_clocks]
source $::env(SCALED_SPEF_TCL)
set scaled [scaled_spef $::env(RESULTS_DIR)/6_final.spef $::env(VIEW_CAP_SCALE) $::env(VIEW_DIR)/${corner}_scaled.spef]
read_spef $scaled
file delete $scaled
set model [dict get {func cdm_top shift cdm_top_shift} $mode]_$corner
write_timing_model -library_name $model $::env(VIEW_MODEL_DIR)/$model.lib

# ABSTRACT
# Every layer is blocked over the L. The abstract writer blocks the whole box,
# notch included, so each layer's box is replaced by the L's two arms and the
# notch stays free for the range-FFT block.
if {$corner eq "typ" && $mode eq "func"} {
  set lef_path $::env(VIEW_DIR)/cdm_top.lef
  write_abstract_lef -bloat_occupied_layers $lef_path

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set notch_x [expr {$x / double($dbu)}]
      set notch_y [expr {$y / double($dbu)}]
    }
  }
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]

  set lef_file [open $lef_path]
  set lef_text [read $lef_file]
  close $lef_file
  set box [format {RECT  0 0 %s %s ;} [format %g $width] [format %g $height]]
  set arms [format "RECT  0 %g %g %g ;\n     RECT  %g 0 %g %g ;" $notch_y $width $height $notch_x $width $notch_y]
  set replaced [regsub -all [string map {. \\.} $box] $lef_text $arms lef_text]
  if {$replaced == 0 || [regexp -- $box $lef_text]} {
    error "abstract: no layer blocked over the box $box in $lef_path"
  }
  set lef_file [open $lef_path w]
  puts -nonewline $lef_file $lef_text
  close $lef_file
  puts "abstract: $replaced layers blocked over the L only"
}
