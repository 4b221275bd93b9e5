set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

proc port_names {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

# SPECTRA
# Bottom edge at the left end, in the gap beside cube bank 0.
set_io_pin_constraint -region bottom:10-110 -group -order \
  -pin_names [port_names sp_valid sp_sop sp_data*]

# CLOCK, COMMAND, RESPONSE, STATUS
# Top edge at the right end, toward the elbow.
set right [expr {$die_width - 10}]
set_io_pin_constraint -region top:[expr {$right - 380}]-$right -group -order \
  -pin_names [port_names seq_frame seq_chirp cmd_valid cmd_kind* cmd_lane* cmd_addr* cmd_data* \
                clk rst_n rsp_valid rsp_kind rsp_tag* rsp_data* st_error*]

# SCAN
set_io_pin_constraint -region top:[expr {$right - 560}]-[expr {$right - 400}] -group -order \
  -pin_names [port_names scan_en test_mode scan_in* scan_out*]
