create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.5 [get_ports {sp_*}]
set_input_delay {*}$outside -min -0.4 [get_ports {sp_*}]
set_output_delay {*}$outside -max 5.5 [all_outputs]
set_output_delay {*}$outside -min -0.1 [all_outputs]
