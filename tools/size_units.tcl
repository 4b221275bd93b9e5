# LIBRARIES
set_thread_count $::env(NUM_CORES)
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Register, gating and tie settings as in synth.tcl, so that the counts compare
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# HIERARCHY
# grouped: the logic is optimised across module borders as in the flat run and
# then grouped into the modules, so it is the flat netlist plus border buffers.
# bounded: every module is built on its own, with nothing passing its borders.
set kind [lindex $argv 0]
switch -- $kind {
  grouped { set_keep_hierarchy -all -across }
  bounded { set_keep_hierarchy -all }
  default { error "size_units.tcl: kind must be grouped or bounded, not '$kind'" }
}

# DESIGN
foreach module $::env(BLACKBOXES) { read_rtl -blackbox $module }
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(RTL_FILES)
link_design $::env(DESIGN_NAME)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -effort medium

# REPORTS
report_design_area
report_cell_usage > $::env(REPORTS)/units_$kind.txt
write_netlist $::env(REPORTS)/units_$kind.v
