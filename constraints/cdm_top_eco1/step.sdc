# HALVED STEP
# The step has a whole cycle from the response and previous word registers to
# the step register and is built for area. Its copies sit in strips of free
# rows where nets carry tens of microns of wire, and the ripple adder of a
# 4.4 ns budget took 9 ns there, so the port delays leave the logic 2.4 ns.
create_clock -name clk -period 7.692
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_input_delay -clock clk 3.0 [all_inputs]
set_output_delay -clock clk 2.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
set_load 0.010 [all_outputs]
