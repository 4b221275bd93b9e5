# LIBRARIES
set_thread_count $::env(NUM_CORES)
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Registers pair by name with the RTL, so that equivalence and sign-off's register checks follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Only the RTL's own clock gates, whose test enable is scan_en. An inferred gate would tie it low and stop shift.
set_clock_gating -off

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# DESIGN
foreach module $::env(BLACKBOXES) { read_rtl -blackbox $module }
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(RTL_FILES)
link_design $::env(DESIGN_NAME)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -effort medium -stages $::env(REPORTS)/stages

# REPORTS
report_results
report_design_area
report_cell_usage > $::env(REPORTS)/cell_usage.txt
report_checks -path_count 5 > $::env(REPORTS)/synth_paths.txt
write_netlist $::env(NETLIST)
