# PACKER SRAM CLOCKS
# The 512x64 read leaves about 0.3 ns, and the tree is built with little
# skew, so each packer bank's clock pin moves up its branch of the tree until
# it leads the bank's capture flops by at least 0.45 ns.
set ::clock_tree_built 1
read_sdc $::env(CDM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_lead {macro flop} {
  set flop_pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$flop getName]]] -filter "name == CLK"]
  expr {[get_property $flop_pin arrival_max_rise] - [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]}
}

foreach bank {0 1} {
  set macro [$block findInst u_packer.u_bank$bank.u_macro]
  set clock_pin [$macro findITerm A_CLK]
  foreach iterm [[[$macro findITerm A_DOUT\[0\]] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set flop [$iterm getInst] }
  }
  set levels 0
  while {[clock_lead $macro $flop] < 0.45} {
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    # A designed tap is balanced for the bank already and stays
    if {[[$driver getInst] isDoNotTouch]} break
    set upstream [[[$driver getInst] findITerm A] getNet]
    set left [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $upstream

    # A tree buffer left with no load goes, so that no net hangs idle
    if {[llength [$left getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $left
    }
    estimate_parasitics -placement
    incr levels
  }
  puts [format "bank %d clock moved up %d levels, leads its capture flops by %.3f ns" $bank $levels [clock_lead $macro $flop]]
}

# DESIGNED CLOCK
set ::env(CLOCK_TRIM_ARRIVAL) $::env(PARTITION_VIEWS)/cdm_rx_slow.arrival
source [file join [file dirname [info script]] clock_trim.tcl]

source [file join [file dirname [info script]] ../cdm_rx/post_cts.tcl]
