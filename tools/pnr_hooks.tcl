# ----------------------------------------------------------------------------
# pnr_hooks.tcl  Layout steps that use laypnr's own commands
# ----------------------------------------------------------------------------

# The flow's scripts keep to OpenROAD's commands. Where laypnr serves a step
# with a command or option of its own, the step is a procedure here, and
# the flow sources this file through the setting PNR_HOOKS.

# Parasitics of the routed wires, handed to the timer without a SPEF file
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Count of opens, dead ends and rings in the routed wires
proc count_wiring_faults {} {
    return [check_wiring]
}

# The tree evened out again on its global routes
proc even_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# Repair on extracted wires, in rounds of repair, routing and extraction.
# Extraction drops the router's patches, so the routes are mended after.
proc repair_routed {setup_margin hold_margin rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
    finish_route
}

# Setup repair of the ECO, which moves no cell, so that the routed wires of
# the rest stay
proc eco_repair_setup {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
}

# Hold repair of the ECO, which pads only the ends under the margin
proc eco_repair_hold {hold_margin setup_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}
