# ----------------------------------------------------------------------------
# guard_unmatched_name.sdc  Functional constraints with a port that is gone
# ----------------------------------------------------------------------------

source constraints/func.sdc

# A bound on a port that the block does not have
set_max_delay 500 -from [get_ports tr_in_parity]
