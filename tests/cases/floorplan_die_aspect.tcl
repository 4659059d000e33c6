# ------------------------------------------------------------------------------
# floorplan_die_aspect.tcl
# Bad outline with the earlier 1.291:1 die
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The core of that floorplan was 1.3:1 and its die was not
$block setDieArea [odb::new_Rect 0 0 [expr {round(1523.04 * $dbu)}] [expr {round(1179.36 * $dbu)}]]
