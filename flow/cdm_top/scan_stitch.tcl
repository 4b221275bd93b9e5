# Chains are stitched by location after global placement. Chains 0 to 7 run
# through u_rx0 and u_rx1 and then the upper half of the core flops, chains 8 to
# 15 through u_rx3 and u_rx2 and then the lower half, and chain 16 holds the
# fabric flops alone, so that no chain mixes the two clocks. The top's segment
# comes last, so that every partition scan pin keeps the net that the RTL gives
# it and only the scan output ports are rewired.
set block [ord::get_db_block]

proc clock_flops {clock} {
  return [lmap cell [all_registers -clock [get_clocks $clock] -cells] { sta::sta_to_db_inst $cell }]
}

# Down one column and up the next, so that each slice keeps to a strip
proc snake {insts} {
  set column_width [expr {round(40.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set entries {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    lappend entries [list $column [expr {$column % 2 ? $y : -$y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] { lindex $entry 2 }]
}

proc slices {insts count} {
  set total [llength $insts]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result [lrange $insts [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  }
  return $result
}

# Threads the flops from the net given and returns the last flop's output net.
# A chain must not end on a synchronizer's first stage.
proc thread {members net} {
  if {[string match *stage1_q* [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }
  foreach inst $members {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm Q] getNet]
  }
  return $net
}

# FLOPS BY CLOCK
set core {}
set fabric {}
set fabric_flops [lsort [clock_flops hclk]]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact -sorted $fabric_flops $inst] >= 0} {
    lappend fabric $inst
  } else {
    lappend core $inst
  }
}
set core [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $core]
set half [expr {[llength $core] / 2}]
set upper [slices [snake [lrange $core 0 [expr {$half - 1}]]] 8]
set lower [slices [snake [lrange $core $half end]] 8]

# CORE CHAINS
# The second partition's chain output feeds the first flop of the top's segment,
# and the segment's last flop drives what the partition's output drove before.
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 8} {
    set members [lindex $upper $chain]
    set partition u_rx1
  } else {
    set members [lindex $lower [expr {$chain - 8}]]
    set partition u_rx2
  }
  set partition_pin [[$block findInst $partition] findITerm "scan_out\[[expr {$chain % 8}]\]"]
  set out_net [$partition_pin getNet]
  set segment_net [odb::dbNet_create $block scan_segment_$chain]
  $partition_pin disconnect
  $partition_pin connect $segment_net
  set last [thread $members $segment_net]
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $last
  }
  foreach bterm [$out_net getBTerms] {
    $bterm disconnect
    $bterm connect $last
  }
  odb::dbNet_destroy $out_net
  puts "Scan chain $chain: $partition, then [llength $members] top flops"
}

# FABRIC CHAIN
set port [$block findBTerm "scan_in\[16\]"]
set net [$port getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block "scan_in\[16\]"]
  $port connect $net
}
set last [thread [snake $fabric] $net]

# The output port gets a buffer of its own at the pin, in place of its tie.
set port [$block findBTerm "scan_out\[16\]"]
set tie_net [$port getNet]
$port disconnect
set net [odb::dbNet_create $block scan_out_buffered_16]
$port connect $net
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer_16]
set box [$port getBBox]
$buffer setLocation [$box xMin] [expr {[$box yMin] - round(10 * [$block getDbUnitsPerMicron])}]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $last
[$buffer findITerm X] connect $net
global_connect
if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
  set tie [[lindex [$tie_net getITerms] 0] getInst]
  if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
puts "Scan chain 16: [llength $fabric] fabric flops"

# SCAN INPUT BUFFERS
# Every scan input port drives one buffer at its pin. Stitching hands some
# ports straight to a flop, and repair may take a port buffer away, so the
# buffers are added here and held.
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain <= 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    continue
  }
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_in_buffer_$chain]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - round(10 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setDoNotTouch 1
}
global_connect
