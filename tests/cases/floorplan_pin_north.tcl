# ------------------------------------------------------------------------------
# floorplan_pin_north.tcl
# Bad floorplan with done on the north edge
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

place_pin -pin_name done -layer Metal2 -pin_size {0.30 0.60} -force_to_die_boundary \
    -location [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {double([$die yMax]) / $dbu}]]
