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

# Repair
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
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
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_placement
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
