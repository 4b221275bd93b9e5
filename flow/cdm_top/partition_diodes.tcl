# The partition's abstract carries no antenna areas, so the router cannot see
# the gates that a top wire reaches inside a partition, and long nets into the
# partitions broke the antenna rule in the GDS. Every partition input gets a
# diode beside its pin, outside the partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set gap [expr {round(2.0 * $dbu)}]
set count 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cdm_rx"} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMax] >= [$outline yMax]} {
      set y [expr {[$outline yMax] + $gap}]
    } else {
      set y [expr {[$outline yMin] - $gap - [$diode_master getHeight]}]
    }
    set diode [odb::dbInst_create $block $diode_master partition_diode_$count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr count
  }
}
puts "Partition input diodes: $count"

global_connect
detailed_placement
check_placement -verbose
