# The TopMetal1 blockages over the partitions only kept the top's straps off
# them. The router may use TopMetal1 between the partitions' own straps.
set block [ord::get_db_block]
set lifted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cdm_rx"} continue
  set box [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] eq "TopMetal1" && [$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin]
        && [$shape xMax] == [$box xMax] && [$shape yMax] == [$box yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr lifted
    }
  }
}
puts "TopMetal1 blockages lifted: $lifted"
