# ----------------------------------------------------------------------------
# cell_in_halo.tcl  A flop placed against the pin face of a macro
# ----------------------------------------------------------------------------
# fails: keep-outs

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_entry_store*u_bank0*u_macro [$inst getName]]} {
        set box [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth]}] [expr {[$box yMin] + 2700}]
        break
    }
}
