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
# One set for all four instances, counted from the mean clock arrival at the
# partition's registers. Rebudgeted once from flat timing (doc/integration.rst,
# Port budgets). Inputs that meet a register at the pin get 6.0 ns. The top is
# held to these budgets by the partition's budget models, repaired with 0.6 ns
# of margin (run R13).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]

# Every other input (scan_en and test_mode, held or unread here)
set_input_delay {*}$outside -max 4.5 $inputs
set_input_delay {*}$outside -min 0.1 $inputs

# Command bus and strobes
set_input_delay {*}$outside -max 6.0 [get_ports {cmd_* seq_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_* seq_*}]

# Synchronized core reset
set_input_delay {*}$outside -max 4.9 [get_ports rst_n]

# Spectra. The top's pins beside u_rx2 count from the top's own registers,
# which are clocked about 0.1 ns before the partitions', so its spectra can
# arrive ahead of its mean clock.
set_input_delay {*}$outside -max 4.5 [get_ports {sp_*}]
set_input_delay {*}$outside -min -0.4 [get_ports {sp_*}]

# Scan inputs
set_input_delay {*}$outside -max 5.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]

# Response, status and scan outputs
set_output_delay {*}$outside -max 5.5 [all_outputs]
set_output_delay {*}$outside -min -0.1 [all_outputs]
