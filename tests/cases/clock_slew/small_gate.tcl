# ----------------------------------------------------------------------------
# small_gate.tcl  Prefix table's clock driver at its smallest size
# ----------------------------------------------------------------------------
# fails: over

# A gate becomes ICGx1 and a buffer BUFx2, each too weak for the 25 fF pin.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_prefix.u_macro [$inst getName]]} {
        set driver [[[$inst findITerm [setting MACRO_CLOCK_PIN]] getNet] getFirstOutput]
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set weak ICGx1_ASAP7_75t_R
        } else {
            set weak BUFx2_ASAP7_75t_R
        }
        replace_cell [get_cells [$cell getName]] $weak
        puts "case: [$cell getName] is now $weak"
    }
}
