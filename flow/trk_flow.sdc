# ----------------------------------------------------------------------------
# trk_flow.sdc
# Implementation constraints, functional with scan_en free
# ----------------------------------------------------------------------------

source $::env(TRK_FUNC_SDC)

# scan_en is released so that repair also sees the scan enable tree and the
# shift paths at the engine period, which is stricter than the 40 ns shift
# clock. test_mode stays at 0, since the clock mux would otherwise put clk on
# the configuration registers and time every crossing as a clk path.
unset_case_analysis [get_ports scan_en]

# Scan ports at the engine period
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  -clock clk -max 2.0 $scan_inputs
set_input_delay  -clock clk -min 0.0 $scan_inputs
set_output_delay -clock clk -max 2.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
