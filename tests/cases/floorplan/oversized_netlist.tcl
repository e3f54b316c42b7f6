# ----------------------------------------------------------------------------
# oversized_netlist.tcl  Outline kept while the cell area grew by a fifth
# ----------------------------------------------------------------------------
# fails: utilization

set ::env(START_CELL_AREA) [expr {1.2 * $::env(START_CELL_AREA)}]
