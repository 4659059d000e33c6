# ------------------------------------------------------------------------------
# power_estimate.tcl
# Power at the typical corner with workload activity
# ------------------------------------------------------------------------------

set sram_name RM_IHPSG13_1P_512x32_c2_bm_bist

set odb_name [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "6_final.odb"}]
set odb_file [file join $::env(RESULTS_DIR) $odb_name]
set spef     [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
set libraries [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_name}_typ_1p20V_25C.lib]

if {$activity eq ""} {
    error "power_estimate: no activity file given (POWER_ACTIVITY)"
}
foreach file [concat $libraries [list $odb_file $::env(TRK_FUNC_SDC) $activity] $spef] {
    if {![file exists $file]} {
        error "power_estimate: $file is missing"
    }
}

# ==============================================================================
# Layout, typical corner and constraints
# ==============================================================================

foreach library $libraries {
    read_liberty $library
}
read_db $odb_file

set ::clock_tree_built 1
read_sdc $::env(TRK_FUNC_SDC)
if {![llength [all_clocks]]} {
    error "power_estimate: the SDC defines no clock"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# ==============================================================================
# Parasitics
# ==============================================================================

if {$spef ne ""} {
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "power_estimate: cannot read the parasitic annotation report"
    }

    # Dummy loads have no output net, so their outputs are listed here too
    set open_outputs 0
    foreach line [split $annotation \n] {
        if {![string match " *" $line]} {
            continue
        }
        set pin [get_pins -quiet [string trim $line]]
        if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
            incr open_outputs
        }
    }
    set parasitics "[file tail $spef], [expr {$missing - $open_outputs}] drivers with a net and no parasitics,\
        $partial partially annotated ($open_outputs open outputs also listed)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ==============================================================================
# Activity
# ==============================================================================

# The file fills ::so::activity and sets every pin and port that it names.
# The pins that it does not name are left to activity propagation.
namespace eval ::so {}
array unset ::so::activity
source $activity
if {![array exists ::so::activity] || ![array size ::so::activity]} {
    error "power_estimate: [file tail $activity] holds no activity"
}

# ==============================================================================
# Design power
# ==============================================================================

set scene  [sta::cmd_scene]
set values [sta::design_power $scene]
if {[llength $values] != 24} {
    error "power_estimate: design_power gave [llength $values] values, 24 expected"
}

# Pins named by the file, and the origin of the activity that the power was
# computed with. The two counts differ. A pin that the file does not name can
# still show a user origin, taken over from its driver, and the SRAM data
# outputs and their loads come out with no activity (origin unknown) although
# the file names them.
set pin_count 0
set named     0
set origins [dict create]
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst liberty_cell] in {"" NULL}} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pin_count
        if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
            incr named
        }
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}
if {!$named} {
    error "power_estimate: [file tail $activity] matches no pin of $odb_name"
}

puts "power_estimate: $odb_name, typical corner, func SDC with propagated clocks"
puts "power_estimate: parasitics $parasitics"
puts "power_estimate: activity [file tail $activity], [array size ::so::activity] names"
puts "power_estimate: $named of $pin_count pins named by the file, [expr {$pin_count - $named}] not named"
puts "power_estimate: activity used by origin: [join [lmap {origin count} $origins {string cat $origin " " $count}] ", "]"
puts [format "power_estimate: %-24s %9s %9s %9s %9s %6s" group internal switching leakage "total mW" share]
set total [lindex $values 3]
foreach {group index} {clock 3 sequential 1 combinational 2 macro 4 pad 5 total 0} {
    lassign [lrange $values [expr {4 * $index}] [expr {4 * $index + 3}]] internal switching leakage sum
    puts [format "power_estimate: %-24s %9.3f %9.3f %9.4f %9.3f %5.1f%%" $group \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}] \
        [expr {$total > 0 ? 100.0 * $sum / $total : 0.0}]]
}

# ==============================================================================
# Clock network by master
# ==============================================================================

# Clock cells as the cell count sorts them: clock gates, and the buffers,
# inverters and muxes on a clock net
set clock_cells {}
foreach cell [get_cells -hierarchical *] {
    set liberty [get_property $cell liberty_cell]
    if {$liberty in {"" NULL}} {
        continue
    }
    if {[get_property $cell is_clock_gate]} {
        lappend clock_cells [list gates $cell]
        continue
    }
    set master [get_property $cell ref_name]
    if {[get_property $liberty is_buffer] || [get_property $liberty is_inverter]} {
        set kind buffers
    } elseif {[string match sg13g2_mux2_* $master]} {
        set kind others
    } else {
        continue
    }
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clock_cells [list $kind $cell]
            break
        }
    }
}

set masters [dict create]
set kinds   [dict create buffers {0 0.0} gates {0 0.0} others {0 0.0}]
foreach entry $clock_cells {
    lassign $entry kind cell
    set master [get_property $cell ref_name]
    set power  [lindex [sta::instance_power $cell $scene] 3]
    if {![dict exists $masters $master]} {
        dict set masters $master [list $kind 0 0.0]
    }
    lassign [dict get $masters $master] kind count sum
    dict set masters $master [list $kind [incr count] [expr {$sum + $power}]]
    lassign [dict get $kinds $kind] count sum
    dict set kinds $kind [list [incr count] [expr {$sum + $power}]]
}

puts [format "power_estimate: %-24s %9s %9s" "clock network" cells "total mW"]
set network_count 0
set network_power 0.0
foreach {kind title} {buffers "buffers and inverters" gates "clock gates" others "others (clock mux)"} {
    lassign [dict get $kinds $kind] count sum
    puts [format "power_estimate: %-24s %9d %9.3f" $title $count [expr {$sum * 1e3}]]
    foreach {master entry} [lsort -stride 2 -index {1 2} -real -decreasing $masters] {
        lassign $entry master_kind master_count master_sum
        if {$master_kind eq $kind} {
            puts [format "power_estimate:   %-22s %9d %9.3f" $master $master_count [expr {$master_sum * 1e3}]]
        }
    }
    incr network_count $count
    set network_power [expr {$network_power + $sum}]
}
puts [format "power_estimate: %-24s %9d %9.3f" "clock network" $network_count [expr {$network_power * 1e3}]]
if {!$network_count} {
    error "power_estimate: no clock cell found in $odb_name"
}
