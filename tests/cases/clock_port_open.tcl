# ------------------------------------------------------------------------------
# clock_port_open.tcl
# Bad layout with the cfg_clk port left open
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

[$block findBTerm cfg_clk] disconnect
