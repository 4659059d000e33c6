# ------------------------------------------------------------------------------
# cells_sighold.tcl
# Bad layout with a bus holder cell
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set holder [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sighold] bad_case_holder]
$holder setLocation 20160 15120
$holder setPlacementStatus PLACED
