# ----------------------------------------------------------------------------
# mirrored_bank.tcl  Weight macro 0 turned to face the wrong channel
# ----------------------------------------------------------------------------
# fails: macros
# fails lowpower: macros clock_gates

# With a gate beside each clock pin, the turned macro's pin leaves its gate.

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_weight_buffer.g_*0*.u_sram.u_macro [$inst getName]]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
