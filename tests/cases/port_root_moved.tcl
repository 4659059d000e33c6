# ------------------------------------------------------------------------------
# port_root_moved.tcl
# Bad layout with the clock root in the core centre
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set root  [$block findInst clock_root]

$root setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
