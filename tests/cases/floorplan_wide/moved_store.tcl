# ----------------------------------------------------------------------------
# moved_store.tcl  Entry store's first macro one site east
# ----------------------------------------------------------------------------
# fails: macros keep-outs

# The channel's soft blockage then stops a site short of the macro.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    if {[string match *u_entry_store.u_bank0.u_macro [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] + $site_width}] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}
