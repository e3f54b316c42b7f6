# ----------------------------------------------------------------------------
# guard_stray_cell.tcl  A tap cell in the core margin, off every row
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set stray [odb::dbInst_create $block $master stray_tap]
$stray setLocation 500 500
$stray setPlacementStatus FIRM
