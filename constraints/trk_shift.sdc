# ----------------------------------------------------------------------------
# trk_shift.sdc
# Scan shift and capture constraints of the trk block
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# test_mode puts the configuration domain on clk through the clock mux and
# bypasses the reset synchronizers. scan_en stays free, so the capture cycle
# is timed as well as the shift.
set_case_analysis 1 [get_ports test_mode]

# A kit mux keeps both data arcs whatever its select holds, so the arcs that
# test_mode deselects are cut. These are cfg_clk at the configuration clock
# mux and the synchronized resets at the bypasses.
set_disable_timing -from A0 -to X [get_cells {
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
# All signal ports (clk)
# ============================================================================

set shift_inputs [get_ports {
    s_axis_tdata[*] s_axis_tvalid s_axis_tlast
    cfg_req cfg_we cfg_addr[*] cfg_wdata[*]
    rst_n cfg_rst_n
    scan_en scan_in[*]
}]
set shift_outputs [get_ports {
    s_axis_tready done
    cfg_ack cfg_err cfg_rdata[*]
    scan_out[*]
}]

set_input_delay  -clock clk -max 10.0 $shift_inputs
set_input_delay  -clock clk -min 0.0  $shift_inputs
set_output_delay -clock clk -max 10.0 $shift_outputs
set_output_delay -clock clk -min 0.0  $shift_outputs
