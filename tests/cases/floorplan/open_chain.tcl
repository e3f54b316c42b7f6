# ----------------------------------------------------------------------------
# open_chain.tcl  One scan input left open in the middle of a chain
# ----------------------------------------------------------------------------
# fails: chains

set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [incr count] == 100} {
        [$inst findITerm SI] disconnect
        break
    }
}
