# ----------------------------------------------------------------------------
# mirrored_bank.tcl  Weight bank 0 turned to face the wrong channel
# ----------------------------------------------------------------------------
# fails: macros

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_weight_buffer*bank*0*u_macro [$inst getName]]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
