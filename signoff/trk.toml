# ------------------------------------------------------------------------------
# trk.toml
# Sign-off configuration of the trk block
# ------------------------------------------------------------------------------

include = "signoff/trk.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/trk/base/1_synth.v"
odb   = "build/flow/results/ihp-sg13g2/trk/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/trk/base/6_final.gds"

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
