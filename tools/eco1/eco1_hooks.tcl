# The layout tool's own commands that ECO 1's route stage uses, as procedures
# of the project. scripts/eco1_route.tcl calls only these names, so that a
# tool without them needs a hooks file of its own here, not a changed script.

# A change that can be taken back with its wiring
proc eco_trial_begin {} { begin_trial }
proc eco_trial_keep {} { end_trial -keep }
proc eco_trial_undo {} { end_trial -undo }

# The repair's price of speed in area
proc eco_speed_price {area_per_period} { set_opt_config -area_per_period $area_per_period }

# Electrical repair that leaves the logic's structure as it is
proc eco_keep_logic {on} { set_opt_config -keep_logic $on }

# Hold repair of the ends that miss margin only, without padding ends that
# meet it narrowly
proc eco_repair_hold_misses {margin} { repair_timing -hold -hold_margin $margin -hold_missed_only }
