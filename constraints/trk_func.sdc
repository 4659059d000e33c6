# ----------------------------------------------------------------------------
# trk_func.sdc
# Functional mode constraints of the trk block
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk -period 8.500 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6  [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Test controls are tied low in normal operation, which also selects cfg_clk
# at the clock mux and the synchronized resets
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# A kit mux keeps both data arcs whatever its select holds, so the arcs that
# test_mode deselects are cut. These are clk at the configuration clock mux
# and the raw reset pins at the bypasses of the reset synchronizers.
set_disable_timing -from A1 -to X [get_cells {
    u_cfg_clock_mux.u_cell
    u_engine_reset_sync.u_bypass
    u_cfg_reset_sync.u_bypass
}]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ============================================================================
# Replay stream and status (clk)
# ============================================================================

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay  -clock clk -max 3.4 $stream_inputs
set_input_delay  -clock clk -min 0.0 $stream_inputs

set_output_delay -clock clk -max 3.8 [get_ports s_axis_tready]
set_output_delay -clock clk -min 0.0 [get_ports s_axis_tready]

set_output_delay -clock clk -max 4.3 [get_ports done]
set_output_delay -clock clk -min 0.0 [get_ports done]

# ============================================================================
# Register port (cfg_clk)
# ============================================================================

set register_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_err cfg_rdata[*]}]

set_input_delay  -clock cfg_clk -max 9.0 $register_inputs
set_input_delay  -clock cfg_clk -min 0.0 $register_inputs
set_output_delay -clock cfg_clk -max 9.0 $register_outputs
set_output_delay -clock cfg_clk -min 0.0 $register_outputs

# ============================================================================
# Scan ports
# ============================================================================

# scan_in reaches only the scan data pins of the chain heads, which scan_en
# at 0 keeps out of the flops, but Liberty keeps their checks. It has no
# budget here, so its paths are bounded to one clk period. scan_out is held
# low by test_mode.
set_max_delay 8.500 -ignore_clock_latency -from [get_ports {scan_in[*]}]

# ============================================================================
# Register read (clk)
# ============================================================================

# The register port's read value is captured in stage 2 of the access, and the
# address that selects it is loaded only when the stage register is empty, so
# it has been stable for at least two cycles (RTL assertion in trk_regs)
set_multicycle_path 2 -setup -from [get_cells {u_regs.address*}] -to [get_cells {u_regs.register_value*}]
set_multicycle_path 1 -hold  -from [get_cells {u_regs.address*}] -to [get_cells {u_regs.register_value*}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n reaches only the first stage of the engine reset synchronizer, so its
# wire is bounded to one clk period and carries no hold check
set_max_delay 8.500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n reaches only the first stage of the configuration reset
# synchronizer, bounded to one cfg_clk period without a hold check
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# ============================================================================
# Register port crossings
# ============================================================================

# From cfg_clk to clk the request enters trk_sync, and the held address,
# write enable and write data are stable whenever the engine samples them, so
# these paths are bounded to one clk period and carry no hold check
set_max_delay 8.500 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# From clk to cfg_clk the acknowledge and the engine-reset flag enter
# trk_sync, and the held read data and error are stable while cfg_ack is
# high, so these paths are bounded to one cfg_clk period and carry no hold
# check
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
