# CORE CLOCK
create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Cap the clock slew, SRAM clock pins included, because the 512x64 read time
# grows with it and leaves about 0.3 ns.
set_max_transition -clock_path 0.25 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# The flow leaves scan_en free, so that shift paths get hold repair under the core clock.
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

# PORT BUDGETS
# One set for all four instances. Maximum delays from u_rx0 and u_rx3 (1.5 mm of
# repeated route to the elbow), minimum delays from u_rx1 and u_rx2 (40 um).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max 4.0 $inputs
set_input_delay {*}$outside -min 0.1 $inputs
set_output_delay {*}$outside -max 4.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
