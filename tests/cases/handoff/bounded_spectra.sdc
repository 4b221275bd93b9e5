create_clock -name clk -period 7.692 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_load 0.010 [all_outputs]

set_input_delay -clock clk -max 4.5 [all_inputs -no_clocks]
set_input_delay -clock clk -min 0.1 [all_inputs -no_clocks]
set_output_delay -clock clk -max 5.5 [all_outputs]
set_output_delay -clock clk -min -0.1 [all_outputs]

# A bound that ignores the clock latency, which a timing model cannot carry
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {sp_*}]
