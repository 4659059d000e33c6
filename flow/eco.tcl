# ------------------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed layout with sign-off parasitics
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Sign-off parasitics
# The flow's own extraction reads about 12% less capacitance than sign-off at
# the slow corner, and weak cells on long nets then miss setup only there. The
# repair therefore works on the SPEF that sign-off extracted from this layout.
foreach corner {slow fast} {
    set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $spef] != 1} {
        error "eco: no single $corner SPEF in $::env(ECO_SPEF_DIR)"
    }
    read_spef -corner $corner $spef
}

proc eco_report {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: %-6s worst setup %.4f ns, worst hold %.4f ns, setup violations %d" \
        $label $setup $hold [sta::endpoint_violation_count max]]
}

eco_report before

# Cells before the repair
array set start_place {}
foreach inst [$block getInsts] {
    set start_place([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Delay cells in front of every endpoint short of hold, one round at a time
proc mend_hold {margin args} {
    for {set round 1} {$round <= 8} {incr round} {
        set pins {}
        foreach path_end [find_timing_paths {*}$args -path_delay min -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $margin] {
            lappend pins [$path_end pin]
        }
        puts "eco: shift hold round $round, [llength $pins] endpoints short"
        if {![llength $pins]} {
            return
        }
        foreach pin $pins {
            insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name eco_hold
        }
    }
    error "eco: endpoints still short of shift hold after 8 rounds"
}

# Nets over the fanout limit only by their antenna diodes
# The resizer counts an antenna diode's pin as a load, and sign-off does not.
# A net that the antenna repair gave diodes can so read 10 or 11 loads where
# 8 or fewer are cells, and repair_design then splits it with a buffer whose
# new net has no sign-off parasitics. It sized such a buffer on the wire-load
# model: an sg13g2_buf_1 drove 333 fF at sign-off and a register read path
# missed setup by 0.59 ns. These nets are held from repair_design.
proc diode_fanout_nets {block max_fanout} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads 0
        set cells 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr cells
            }
        }
        if {$loads > $max_fanout && $cells <= $max_fanout} {
            lappend nets $net
        }
    }
    return $nets
}

# Repair
remove_fillers
global_route -start_incremental
# Slew and load on sign-off's parasitics
# The flow's estimate reads long Metal5 nets at about half their capacitance,
# so a weak driver on one can still break the slew limit at sign-off.
# Nets that the repair creates have no sign-off parasitics, so its new buffers
# are taken from sg13g2_buf_4 up, strong enough for any net of the block;
# without the delay cells, which the resizer otherwise takes as buffers.
# The nets are held by the database's flag, since escaped names such as
# result_i\[0\] are not found by get_nets.
set diode_nets [diode_fanout_nets $block $::env(ECO_MAX_FANOUT)]
puts "eco: [llength $diode_nets] nets over fanout $::env(ECO_MAX_FANOUT) only by antenna diodes, held from repair_design"
foreach net $diode_nets {
    $net setDoNotTouch 1
}
set weak_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
set_dont_use $weak_buffers
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
unset_dont_use $weak_buffers
foreach net $diode_nets {
    $net setDoNotTouch 0
}
# Setup repair by sizing and pin swaps only, so that it adds no net without
# sign-off parasitics
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Shift mode hold and removal at the inputs
# The flow mends them after the tree on its own parasitics, and sign-off's
# extraction of the routed layout then left rst_n up to 0.07 ns short of
# removal at the fast corner. They are mended again here on sign-off's
# parasitics, with the shift SDC read over the flow's as after the tree.
set test_muxes {}
set nets [list [[$block findBTerm test_mode] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "S"} {
            lappend test_muxes [get_cells [$inst getName]]
        } elseif {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
            lappend nets [[$inst getFirstOutput] getNet]
        }
    }
}
if {![llength $test_muxes]} {
    error "eco: test_mode selects no mux"
}

read_sdc $::env(TRK_SHIFT_SDC)
unset_disable_timing -from A1 -to X $test_muxes
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_propagated_clock [all_clocks]
mend_hold $::env(ECO_SHIFT_HOLD_MARGIN) -from [all_inputs -no_clocks]

# In shift mode the register port's registers take clk through the mux after
# the tree, so paths between them and the clk domain are mended here too
mend_hold $::env(HOLD_SLACK_MARGIN)

unset_input_delay -clock [get_clocks clk] [all_inputs]
unset_output_delay -clock [get_clocks clk] [all_outputs]
unset_disable_timing -from A0 -to X $test_muxes
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set_propagated_clock [all_clocks]

detailed_placement

# Tie cells shared again
# Global routing's repair and the cells added above move some tie loads at
# the pins by up to 50 um, so the tie cells are grouped again around their
# loads' places, and their nets are routed anew below.
source [file join [file dirname [info script]] share_ties.tcl]
detailed_placement
check_placement -verbose
eco_report repair

# Nets whose pins moved, changed master or are new lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[info exists start_place($name)] && $start_place($name) eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"

filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental

# Detailed routing
# The fill goes out while antenna diodes are placed, since it leaves them no room
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    remove_fillers
    repair_antennas
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_args
    incr antenna_rounds
}
if {[check_antennas]} {
    error "eco: antenna violations remain after $antenna_rounds rounds"
}
if {![design_is_routed]} {
    error "eco: the layout has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
