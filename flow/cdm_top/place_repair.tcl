# Setup repair on the legal placement, so that the placed slack is read with
# logic sized for the long wires of the arms.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
