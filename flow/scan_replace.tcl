# ------------------------------------------------------------------------------
# scan_replace.tcl
# Scan twins for every flop
# ------------------------------------------------------------------------------

# scan_replace crashes on IHP once the power grid exists, so it runs here,
# right after the floorplan
set_dft_config -max_chains 8
scan_replace
