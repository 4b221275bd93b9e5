create_clock -name clk -period 7.692 [get_ports {clk}]
set_clock_uncertainty -setup 0.25 clk
set_clock_uncertainty -hold 0.05 clk
set_propagated_clock [get_clocks {clk}]
set_max_transition -clock_path 0.25 [get_clocks {clk}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [all_inputs]
set_load 0.01 [all_outputs]

# Port budgets counted from the clock edge at the port instead of the mean
# arrival, and the spectra left without any
set_input_delay 4.5 -clock [get_clocks {clk}] -max [get_ports {scan_en test_mode}]
set_input_delay 0.1 -clock [get_clocks {clk}] -min [get_ports {scan_en test_mode}]
set_input_delay 6.0 -clock [get_clocks {clk}] -max [get_ports {cmd_* seq_*}]
set_input_delay 0.0 -clock [get_clocks {clk}] -min [get_ports {cmd_* seq_*}]
set_input_delay 4.9 -clock [get_clocks {clk}] -max [get_ports {rst_n}]
set_input_delay 0.1 -clock [get_clocks {clk}] -min [get_ports {rst_n}]
set_input_delay 5.5 -clock [get_clocks {clk}] -max [get_ports {scan_in[*]}]
set_input_delay 0.0 -clock [get_clocks {clk}] -min [get_ports {scan_in[*]}]
set_output_delay 5.5 -clock [get_clocks {clk}] -max [all_outputs]
set_output_delay -0.1 -clock [get_clocks {clk}] -min [all_outputs]
