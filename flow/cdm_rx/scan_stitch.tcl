# Chains are stitched by location after global placement. The scan flops are
# taken in columns, down one column and up the next, so each chain keeps to a
# strip of the partition and starts and ends near the top edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set column_width [expr {round(40.0 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {$x / $column_width}]
  set height [expr {$column % 2 ? $y : -$y}]
  lappend flops [list $column $height $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]
set total [llength $flops]

proc output_net {inst} {
  return [[$inst findITerm Q] getNet]
}

# A port buffer placed at the pin, for ports that the RTL left open or tied
proc port_buffer {port name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $flops $first $last]

  # A chain must not end on a synchronizer's first stage.
  if {[string match *stage1_q* [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }

  # Scan input port, through its buffer, to the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set buffer [port_buffer $port scan_in_buffer_$chain]
  [$buffer findITerm A] connect $net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm X] connect $previous
  foreach inst $members {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [output_net $inst]
  }

  # Last flop to the scan output port. The port buffer is kept and its tie
  # removed; a port driven straight by a tie gets a buffer of its own.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver [port_driver $net]
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $net
    $port disconnect
    set net [odb::dbNet_create $block scan_out_buffered_$chain]
    $port connect $net
    set buffer [port_buffer $port scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
  }
  if {$tie_net ne "NULL"} {
    set tie [port_driver $tie_net]
    if {$tie ne "NULL" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# The new port buffers join the supply nets. They are then held, because
# repair would otherwise take them out again and leave the ports bare.
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^scan_(in|out)_buffer_\d+$} [$inst getName]]} { $inst setDoNotTouch 1 }
}
