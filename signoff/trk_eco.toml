# ------------------------------------------------------------------------------
# trk_eco.toml
# Sign-off configuration of the release 1.2 ECO
# ------------------------------------------------------------------------------

include = "signoff/trk.limits.toml"
design  = "$source/design.json"

[vars]
source  = "build/eco/source"
results = "build/eco/flow/results/ihp-sg13g2/trk/base"
start   = "build/flow/results/ihp-sg13g2/trk/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trk_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trk_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch between the clk and configuration-domain parts of scan chain 0"

# ------------------------------------------------------------------------------
# Clock offsets
# ------------------------------------------------------------------------------

[[timing.offset]]
name   = ["u_stream_in.s_axis_tready*", "u_stream_in.next_index*", "u_stream_in.next_channel*",
          "u_stream_in.beat_valid*", "u_stream_in.stream_error*", "u_stream_in.beat_data*"]
reason = "first registers of the stream inputs, clocked from a branch at the clk pin ahead of the tree so that input hold needs few delay cells"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each asynchronous reset enters its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the resets act directly during scan"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.access_request", "u_regs.access_acknowledge", "u_engine_reset_sync.second_stage"]
reason = "request, acknowledge and engine-reset flag of the register port handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.access_write", "u_cfg_port.access_address", "u_cfg_port.access_write_data"]
reason = "held request, copied by the engine when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_read_data", "u_regs.access_error"]
reason = "held answer, copied by the port when the synchronized acknowledge rises"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "trk_tb"
files    = ["$source/tb/trk_tb_monitor.sv", "$source/tb/trk_tb.sv", "$source/tb/trk_tb_memory.sv"]
plusargs = ["+test=workload", "+test=gaps"]

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The clock tree is not kept: the new register adds 15 sinks, a clock gate on
# a gate-level leaf and a gated tree of three buffers. No release 1.1 clock
# cell is changed or moved, which the placement item holds.
[frozen]
start  = "$start/6_final.odb"
keep   = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.2 is a functional ECO on release 1.1's routed layout"

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The ECO's own, at twice the estimate of its run record
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 250

[[goal]]
figure = "cells_removed"
max    = 290

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 560

# Release 1.1's
[[goal]]
figure = "power_mw"
max    = 22.5

[[goal]]
figure = "clock_power_mw"
max    = 12.0

[[goal]]
figure = "placed_cells"
max    = 37500

[[goal]]
figure = "cell_area_um2"
max    = 620000
