# ------------------------------------------------------------------------------
# eco_route.tcl
# Incremental routing of the nets that the ECO changed
# ------------------------------------------------------------------------------

# ==============================================================================
# Changed nets
# ==============================================================================

# Nets of new cells, and nets that gained or lost a pin, lose their wires
proc touched_nets {} {
    global block start_cells start_pins
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set new [expr {![dict exists $start_cells $name]}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set key $name/[[$iterm getMTerm] getName]
            set before ""
            if {[dict exists $start_pins $key]} {
                set before [dict get $start_pins $key]
            }
            set now ""
            if {$net ne "NULL" && ![$net isSpecial]} {
                set now [$net getName]
            }
            if {!$new && $before eq $now} {
                continue
            }
            if {$now ne ""} {
                dict set touched $now $net
            }
            if {$before ne "" && [$block findNet $before] ne "NULL"} {
                dict set touched $before [$block findNet $before]
            }
        }
    }
    return $touched
}

set touched [touched_nets]
set removed_wires 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed_wires
    }
}
puts "eco: [dict size $touched] nets changed, $removed_wires of them had wires"

# ==============================================================================
# Fill, global and detailed routing
# ==============================================================================

global_connect
global_route -end_incremental

# The stage that sources this file names its results
set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_stage}_drc.rpt -verbose 1]
detailed_route {*}$route_args

# The antenna repair places its diodes with the fill taken out. The fill is
# then put back under its own names, but for the cells that the diodes cover.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    remove_fillers
    repair_antennas
    set diodes {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend diodes [$inst getBBox]
        }
    }
    set dropped 0
    set gaps {}
    foreach filler $fillers {
        lassign $filler name master x y orient
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        foreach diode $diodes {
            if {[$box xMin] < [$diode xMax] && [$diode xMin] < [$box xMax]
                    && [$box yMin] < [$diode yMax] && [$diode yMin] < [$box yMax]} {
                lappend gaps [list [$box yMin] [$box xMin] [$box xMax] $orient]
                odb::dbInst_destroy $inst
                incr dropped
                break
            }
        }
    }

    # Parts of the removed filler cells that no diode covers are filled again
    set added 0
    foreach gap $gaps {
        lassign $gap y start end orient
        set free [list [list $start $end]]
        foreach diode $diodes {
            if {[$diode yMin] != $y} {
                continue
            }
            set next {}
            foreach part $free {
                lassign $part from to
                if {[$diode xMax] <= $from || [$diode xMin] >= $to} {
                    lappend next $part
                    continue
                }
                if {[$diode xMin] > $from} {
                    lappend next [list $from [$diode xMin]]
                }
                if {[$diode xMax] < $to} {
                    lappend next [list [$diode xMax] $to]
                }
            }
            set free $next
        }
        foreach part $free {
            incr added [fill_gap $y {*}$part $orient]
        }
    }
    puts "eco: [llength $diodes] antenna diodes placed, $dropped filler cells under them removed, $added added"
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
check_placement -verbose

# Nets rerouted against release 1.1
set touched [touched_nets]
puts "eco: [dict size $touched] nets routed anew"
set report [open $::env(RESULTS_DIR)/${eco_stage}_nets.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report

orfs_write_db $::env(RESULTS_DIR)/${eco_stage}.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/${eco_stage}.sdc
