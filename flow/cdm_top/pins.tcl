source [file join [file dirname [info script]] geometry.tcl]

proc port_names {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

proc pin_centre {master pin} {
  set box [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The router takes the notch for an obstruction and holds metal to its
# spacing from it, so the spectra pins stand that far inside the notch's
# edges. The range-FFT block's wires reach them across this gap.
set tech [[ord::get_db] getTech]
set notch_gap 0.0
foreach layer {Metal3 Metal4} {
  set notch_gap [expr {max($notch_gap, [microns [[$tech findLayer $layer] getSpacing]])}]
}

set spectra_pins {sp_valid sp_sop}
for {set bit 0} {$bit < 32} {incr bit} { lappend spectra_pins "sp_data\[$bit\]" }

# SPECTRA, TOP ARM
# On the notch's upper edge, each pin straight below its partition pin.
foreach index {0 1} {
  lassign [dict get $origin u_rx$index] x0 y0
  foreach pin $spectra_pins {
    lassign [pin_centre $rx_master $pin] x y
    place_pin -pin_name [string map [list sp_ sp${index}_] $pin] -layer Metal4 \
      -location [list [expr {$x0 + $x}] [expr {$notch_y + 0.5 + $notch_gap}]] -pin_size {0.2 1.0}
  }
}

# SPECTRA, RIGHT ARM
# On the notch's right edge beside the lower left corner of each partition,
# whose spectra pins are on its bottom edge at that end.
foreach index {2 3} {
  lassign [dict get $origin u_rx$index] x0 y0
  set y [expr {$y0 + 1.68}]
  foreach pin $spectra_pins {
    place_pin -pin_name [string map [list sp_ sp${index}_] $pin] -layer Metal3 \
      -location [list [expr {$notch_x + 0.5 + $notch_gap}] $y] -pin_size {1.0 0.2}
    set y [expr {$y + 0.84}]
  }
}

# CLOCK AND RESET
# Near the elbow's upper left corner, where the trunk splits toward both arms,
# but clear of the corner itself, which the buses from the top arm turn.
set_io_pin_constraint -region top:[expr {$elbow_x + 120}]-[expr {$elbow_x + 160}] -group -order \
  -pin_names [port_names clk rst_n]

# STROBES, SCAN AND TEST
set_io_pin_constraint -region top:[expr {$elbow_x + 170}]-[expr {$elbow_x + 430}] -group -order \
  -pin_names [port_names seq_frame seq_chirp scan_en test_mode scan_in* scan_out*]

# AHB-LITE
set right [expr {$width - $wide_x}]
set_io_pin_constraint -region top:[expr {$elbow_x + 440}]-$right -group -order \
  -pin_names [port_names hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock \
                hwdata* hready hrdata* hreadyout hresp irq]

# STREAM
# On the right edge at the packer's channel between its SRAMs.
foreach inst [$block getInsts] {
  if {[regexp {u_packer.*u_bank0} [$inst getName]]} { set bank0 $inst }
}
set channel_bottom [microns [[$bank0 getBBox] yMax]]
set_io_pin_constraint -region right:[expr {$channel_bottom - 20}]-[expr {$channel_bottom + 160}] -group -order \
  -pin_names [port_names os_valid os_first os_last os_ready os_data*]
