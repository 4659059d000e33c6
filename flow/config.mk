# ------------------------------------------------------------------------------
# config.mk
# ORFS settings of the trk block
# ------------------------------------------------------------------------------

TRK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TRK_FLOW := $(TRK_ROOT)/flow

export DESIGN_NAME     = trk
export DESIGN_NICKNAME = trk
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 8

# ==============================================================================
# Libraries
# ==============================================================================

SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Synthesis maps against the slow corner, which sets the clock
export LIB_FILES = $(SLOW_LIB_FILES)

# ==============================================================================
# Constraints
# ==============================================================================

export TRK_FUNC_SDC  = $(TRK_ROOT)/constraints/trk_func.sdc
export TRK_SHIFT_SDC = $(TRK_ROOT)/constraints/trk_shift.sdc
export SDC_FILE      = $(TRK_FLOW)/trk_flow.sdc

# ==============================================================================
# Synthesis
# ==============================================================================

export VERILOG_FILES = $(TRK_ROOT)/rtl/trk_pkg.sv \
                       $(filter-out %/trk_pkg.sv,$(sort $(wildcard $(TRK_ROOT)/rtl/*.sv)))

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8500

# Inferred memories are mapped to flip-flops before synthesis, so that each
# register keeps its RTL name and place
export SYNTH_CANONICALIZE_TCL = $(TRK_FLOW)/map_memories.tcl

# ==============================================================================
# Floorplan
# ==============================================================================

-include $(TRK_FLOW)/outline.mk

export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(TRK_FLOW)/make_tracks.tcl
export POST_FLOORPLAN_TCL  = $(TRK_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS      = $(TRK_FLOW)/pin_placement.tcl
export MACRO_PLACEMENT_TCL = $(TRK_FLOW)/macro_placement.tcl
export TAPCELL_TCL         = $(TRK_FLOW)/cut_rows.tcl
export PDN_TCL             = $(TRK_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ==============================================================================
# Placement
# ==============================================================================

# Placement follows wire length, and setup is repaired once the cells are
# placed, before detailed placement
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY     = 0.60
export POST_RESIZE_TCL   = $(TRK_FLOW)/repair_placed.tcl

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TRK_FLOW)/scan_stitch.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

# The root buffer, the trunk, the gate copies and the SRAM clock pins are
# handled around the tree builder, and timing is repaired once the SDC has
# been read again with the tree built
export PRE_CTS_TCL            = $(TRK_FLOW)/clock_prepare.tcl
export POST_CTS_TCL           = $(TRK_FLOW)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TRK_CTS_SDC            = $(TRK_FLOW)/trk_flow.sdc

# Sign-off extracts the slow corner with 12% more capacitance than the flow's
# extraction, and weak cells on long nets then slow down far more than that.
# Repair keeps 40% of the slew and load limits free and 0.5 ns of setup slack,
# which covers the losses from repair at global routing to sign-off.
export SLEW_MARGIN        = 40
export CAP_MARGIN         = 40
export SETUP_SLACK_MARGIN = 0.5

# Leaves of at most 8 sinks, since the kit's fanout limit of 8 holds on clock
# nets too. The trunk's end, the configuration clock and every gate copy get
# a tree, which clock_prepare.tcl adds to the list. The tree's inner levels
# take the largest buffer and its leaves the next, which clock_finish.tcl
# then sizes by load. Dummy loads are left out, since the
# register tree is balanced against the gated trees by delay at its root. The
# tree gets no non-default rule, which can stop the repair after it
# (ODB-0445).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -distance_between_buffers 200 \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 \
                  -dont_use_dummy_load -apply_ndr none -clk_nets {clock_tree cfg_domain_clk}

# ==============================================================================
# Routing
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(TRK_FLOW)/route_layers.tcl

# ==============================================================================
# Finishing
# ==============================================================================

# Decap cells break M1.b in the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ==============================================================================
# Repair
# ==============================================================================

export HOLD_SLACK_MARGIN = 0.03

# ==============================================================================
# ECO on the routed layout
# ==============================================================================

# The repair keeps 0.1 ns of setup slack, since the nets that it changes are
# only estimated until sign-off extracts them again
export ECO_SETUP_MARGIN = 0.1

# Shift-mode input hold and removal are mended to 0.1 ns for the same reason
export ECO_SHIFT_HOLD_MARGIN = 0.1

# Slew and load are repaired on sign-off's parasitics with 10% of each limit
# kept free
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN  = 10
# The kit's fanout limit (default_max_fanout of its Liberty), against which
# the ECO stage counts a net's loads without its antenna diodes
export ECO_MAX_FANOUT  = 8
