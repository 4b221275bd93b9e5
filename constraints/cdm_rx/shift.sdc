# SHIFT CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition -clock_path 0.25 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# Scan flops shift and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# Hand-off timing views are written without drivers, which would otherwise be
# counted into every arc of the view.
if {![info exists ::env(NO_PORT_DRIVERS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

# Strobes, spectra and the chains' first partitions are fed from the top's
# pins, whose 10 ns reaches the far instances about 2.4 ns later.
set_input_delay {*}$outside -max 13.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_input_delay {*}$outside -min -0.4 [get_ports {sp_*}]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min -0.1 [all_outputs]
