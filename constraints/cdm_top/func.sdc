# CORE CLOCK
create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Cap the clock slew, SRAM clock pins included, because the 512x64 read time
# grows with it and leaves about 0.3 ns.
set_max_transition -clock_path 0.25 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# Functional mode: the reset synchronizers are in use and scan is idle.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Hand-off timing views are written without drivers, which would otherwise be
# counted into every arc of the view.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports os_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Spectra from the adjacent range-FFT block
set_input_delay {*}$core -max 2.7 [get_ports {sp*_valid sp*_sop sp*_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {sp*_valid sp*_sop sp*_data*}]

# Sequencer strobes
set_input_delay {*}$core -max 3.5 [get_ports {seq_frame seq_chirp}]
set_input_delay {*}$core -min 0.0 [get_ports {seq_frame seq_chirp}]

# Output stream to the host serial interface
set_input_delay {*}$core -max 4.2 [get_ports os_ready]
set_input_delay {*}$core -min 0.0 [get_ports os_ready]
set_output_delay {*}$core -max 4.2 [get_ports {os_valid os_first os_last os_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {os_valid os_first os_last os_data*}]

# AHB-Lite slave
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Scan ports keep the spectra's budget in this mode. Chain 16 holds the fabric flops.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 2.7 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 4.2 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max 9.0 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 9.0 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[16]}]

# RESETS
# Both resets are asynchronous at the pins and are synchronized in the top.
# Their delay to the synchronizers is bounded to one core period, and their
# hold check is dropped because assertion is asynchronous.
set_input_delay {*}$core -max 0.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$fabric -max 0.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLOCK CROSSINGS
# The register handshake crosses through two-flop synchronizers, and its payload
# registers hold still for the whole handshake. Every crossing is bounded to
# one core period, so the payload settles before the request is seen, and its
# hold check is dropped because the two clocks are asynchronous.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
