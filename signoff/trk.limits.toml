# ------------------------------------------------------------------------------
# trk.limits.toml
# Sign-off limits of the trk block
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Core clock of 115 x 1.023 MHz (117.645 MHz)
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.500
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Needed only where the shift mode clocks the configuration domain from its own pin
[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]
optional       = true

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Replay stream
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.8]
against   = "pin"

# Status
[[timing.port]]
name      = ["done"]
modes     = ["func"]
output_ns = [0.0, 4.3]
against   = "pin"

# Register port
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
against   = "pin"

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
against   = "pin"

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_snapshot_cycles"
max    = 33999

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die of the 1.3:1 outline at 53% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 1800000
