# ------------------------------------------------------------------------------
# eco_repair.tcl
# Timing repair of the ECO on sign-off parasitics
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_route.odb eco_2_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

source [file join [file dirname [info script]] eco_common.tcl]

foreach corner {slow fast} {
    set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $spef] != 1} {
        error "eco: no single $corner SPEF in $::env(ECO_SPEF_DIR)"
    }
    read_spef -corner $corner $spef
}

global_route -start_incremental

set start_cells [dict create]
set start_pins [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set start_pins [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
        }
    }
}

proc eco_report {label} {
    puts [format "eco: %-6s worst setup %.4f ns, worst hold %.4f ns" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Delay cells in front of every endpoint short of hold, found by the report
proc mend_hold {margin args} {
    set added 0
    for {set round 1} {$round <= 8} {incr round} {
        set pins {}
        foreach path_end [find_timing_paths {*}$args -path_delay min -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $margin] {
            lappend pins [$path_end pin]
        }
        puts "eco: hold round $round, [llength $pins] endpoints short"
        if {![llength $pins]} {
            return $added
        }
        foreach pin $pins {
            insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name eco_hold
            incr added
        }
    }
    error "eco: endpoints still short of hold after 8 rounds"
}

# ==============================================================================
# Functional mode
# ==============================================================================

eco_report func
# Only endpoints that miss are mended, so that release 1.1's paths at their
# own margins stay as they are
set added [mend_hold 0]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < 0} {
    error "eco: setup misses by [expr {-$setup}] ns on sign-off parasitics, which this stage does not repair"
}

# ==============================================================================
# Shift mode
# ==============================================================================

# Hold and removal from the inputs in shift mode, on the shift SDC read over
# the functional one as the release 1.1 flow does. test_mode selects the
# reset bypass and clock muxes, found from the pin.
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
        } elseif {[is_buffer $inst]} {
            lappend nets [buffer_output $inst]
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
eco_report shift
incr added [mend_hold 0 -from [all_inputs -no_clocks]]
incr added [mend_hold 0]

unset_input_delay -clock [get_clocks clk] [all_inputs]
unset_output_delay -clock [get_clocks clk] [all_outputs]
unset_disable_timing -from A0 -to X $test_muxes
read_sdc $::env(RESULTS_DIR)/eco_2_route.sdc
set_propagated_clock [all_clocks]

# ==============================================================================
# Placement and routing of the repair
# ==============================================================================

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
puts "eco: $added delay cells added for hold"
if {[llength $new_cells]} {
    place_new_cells $new_cells [place_targets $new_cells $start_cells]
    check_placement -verbose
    set eco_stage eco_3_repair
    source [file join [file dirname [info script]] eco_route.tcl]
} else {
    orfs_write_db $::env(RESULTS_DIR)/eco_3_repair.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_3_repair.sdc
}
