# ------------------------------------------------------------------------------
# trk.toml
# Sign-off configuration of the trk block
# ------------------------------------------------------------------------------

include = "signoff/trk.limits.toml"
design  = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/trk/base"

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

# Sample memory reads are counted at the macro pins inside the design, which
# the main bench may not reach
[[extra_bench]]
top      = "trk_tb"
files    = ["tb/trk_tb_monitor.sv", "tb/trk_tb.sv", "tb/trk_tb_memory.sv"]
plusargs = ["+test=workload", "+test=gaps"]
