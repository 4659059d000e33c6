# ------------------------------------------------------------------------------
# repair_placed.tcl
# Setup repair on the globally placed netlist
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] share_ties.tcl]

# Placement only buffers for slew and load, so weak cells from the area mapping
# stay on long paths. Repairing setup here lets placed timing be judged before
# the clock tree, which repairs again with the real latencies.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
