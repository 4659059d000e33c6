# ------------------------------------------------------------------------------
# check_regfile.tcl
# Register file area and phase loop slack
# ------------------------------------------------------------------------------

set regfile_prefix u_chan_regfile.
set phase_flops    {u_chan_regfile\.g_row\[\d+\]\.g_present\.phase\[\d+\].*}

set odb_name [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "6_final.odb"}]

# ==============================================================================
# Layout, corners and constraints
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $odb_name]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(TRK_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_regfile: applying [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

# A routed layout is extracted, taking the final SPEF where the flow wrote one
# after the database, and a layout with global routes or placement only is
# estimated
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set stage    [file rootname $odb_name]
set odb_file [file join $::env(RESULTS_DIR) $odb_name]
set spef     [file join $::env(RESULTS_DIR) $stage.spef]
if {$routed && [file exists $spef] && [file mtime $spef] >= [file mtime $odb_file]} {
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
} elseif {$routed} {
    set spef [file join $::env(OBJECTS_DIR) check_regfile_$stage.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set parasitics "extracted"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}
puts "check_regfile: $odb_name, $parasitics parasitics"

# ==============================================================================
# Area
# ==============================================================================

set cell_count 0
set cell_area  0.0
foreach inst [$block getInsts] {
    if {[string first $regfile_prefix [$inst getName]] == 0} {
        set master [$inst getMaster]
        incr cell_count
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
if {!$cell_count} {
    puts "check_regfile: FAIL no cell is named $regfile_prefix*"
    exit 1
}
puts [format "check_regfile: %d cells, %.0f um2" $cell_count $cell_area]

# ==============================================================================
# Phase loop
# ==============================================================================

set data_pins {}
foreach flop [get_cells -regexp $phase_flops] {
    lappend data_pins {*}[get_pins -of_objects $flop -filter "lib_pin_name == D"]
}
if {![llength $data_pins]} {
    puts "check_regfile: FAIL no phase flop matches $phase_flops"
    exit 1
}

set failures {}
foreach {label check corner} {setup max slow  setup max fast  hold min fast} {
    set path_ends [find_timing_paths -to $data_pins -path_delay $check -scenes $corner \
                       -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
        lappend failures "no $label path reaches the phase flops at the $corner corner"
        continue
    }
    set path_end [lindex $path_ends 0]
    set slack    [expr {[$path_end slack] * 1e9}]
    puts [format "check_regfile: phase loop %-5s %-4s %7.3f ns at %s" $label $corner $slack \
        [get_full_name [$path_end pin]]]
    if {$label eq "setup" && $corner eq "slow" && $slack < 0} {
        lappend failures [format "phase loop setup slack %.3f ns at the slow corner" $slack]
    }
}
puts "check_regfile: [llength $data_pins] phase flops"

if {[llength $failures]} {
    foreach failure $failures {
        puts "check_regfile: FAIL $failure"
    }
    exit 1
}
puts "check_regfile: PASS"
