# ------------------------------------------------------------------------------
# synth_delta.tcl
# Maps the ECO's added logic to kit cells
# ------------------------------------------------------------------------------

yosys read_verilog -sv $::env(ECO_DELTA_RTL)
yosys synth -top error_position_delta -flatten

# The flow's cell restrictions and its slow-corner library
yosys abc -liberty $::env(ECO_LIBERTY) -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold \
    -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2
yosys opt_clean -purge
yosys stat -liberty $::env(ECO_LIBERTY)
yosys write_verilog -noattr -noexpr $::env(ECO_DELTA_NETLIST)
