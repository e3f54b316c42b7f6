# ----------------------------------------------------------------------------
# narrow_channel.tcl  Outer value pair 2 um east, into its channel
# ----------------------------------------------------------------------------
# fails: macros keep-outs

set block [ord::get_db_block]
set shift [expr {2 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {[string match *u_value_buffer.g_*\[23\]*.u_sram.u_macro [$inst getName]]} {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] + $shift}] [$box yMin]
        $inst setOrient $orient
        $inst setPlacementStatus FIRM
    }
}
