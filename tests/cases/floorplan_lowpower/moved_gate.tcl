# ----------------------------------------------------------------------------
# moved_gate.tcl  Prefix table's clock gate 10 um above its pin
# ----------------------------------------------------------------------------
# fails: clock_gates

set block [ord::get_db_block]
set shift [expr {round(10.26 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[string match *u_prefix.u_gate.u_icg [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [$box xMin] [expr {[$box yMin] + $shift}]
        $inst setPlacementStatus FIRM
    }
}
