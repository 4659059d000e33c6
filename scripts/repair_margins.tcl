# ------------------------------------------------------------------------------
# repair_margins.tcl
# Slews, loads and setup slacks of one timing view
# ------------------------------------------------------------------------------

set view   $::env(MARGIN_VIEW)
set table  $::env(MARGIN_TABLE)
set stages {
    place    {3_4_place_resized.odb 2_floorplan.sdc placement}
    cts      {4_cts.odb             4_cts.sdc       placement}
    grt      {5_1_grt.odb           5_1_grt.sdc     global_routing}
    grt_func {5_1_grt.odb           func            global_routing}
    signoff  {6_final.odb           func            spef}
}
if {![dict exists $stages $view]} {
    error "repair_margins: unknown view $view"
}
lassign [dict get $stages $view] odb_name sdc_name estimate

proc need_file {path} {
    if {![file readable $path]} {
        error "repair_margins: missing file $path"
    }
    return $path
}

# ==============================================================================
# Libraries and layout
# ==============================================================================

# The flow's views are loaded as ORFS loads a stage, with the slow and fast
# corners in one session. Sign-off reads one corner a session.
if {$view eq "signoff"} {
    set corners [list $::env(MARGIN_CORNER)]
    set library_key [string toupper $::env(MARGIN_CORNER)]_LIB_FILES
    if {![info exists ::env($library_key)]} {
        error "repair_margins: no libraries for corner $::env(MARGIN_CORNER)"
    }
    foreach library $::env($library_key) {
        read_liberty [need_file $library]
    }
} else {
    set corners $::env(CORNERS)
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db [need_file [file join $::env(RESULTS_DIR) $odb_name]]

# ==============================================================================
# Constraints
# ==============================================================================

if {$sdc_name eq "func"} {
    set ::clock_tree_built 1
    read_sdc [need_file $::env(TRK_FUNC_SDC)]
} else {
    read_sdc [need_file [file join $::env(RESULTS_DIR) $sdc_name]]
}

# The layer RC file is chosen as the flow chooses it, unless MARGIN_RC_FILE
# names another one to compare
set rc_file $::env(PLATFORM_DIR)/setRC.tcl
foreach key {MARGIN_RC_FILE LAYER_PARASITICS_FILE} {
    if {[info exists ::env($key)] && $::env($key) ne ""} {
        set rc_file $::env($key)
        break
    }
}
source [need_file $rc_file]
puts "repair_margins: $view layer RC from $rc_file"

# Before the tree the flow times with ideal clocks
if {$view ne "place"} {
    set_propagated_clock [all_clocks]
}

# Functional timing is read with sign-off's analysis settings
if {$sdc_name eq "func"} {
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# ==============================================================================
# Parasitics
# ==============================================================================

if {$estimate eq "spef"} {
    set spef [glob -nocomplain [file join $::env(MARGIN_SPEF_DIR) $::env(MARGIN_CORNER)_*.spef]]
    if {[llength $spef] != 1} {
        error "repair_margins: no single $::env(MARGIN_CORNER) SPEF in $::env(MARGIN_SPEF_DIR)"
    }
    read_spef [lindex $spef 0]
} else {
    estimate_parasitics -$estimate
}

set_cmd_units -time ns -capacitance fF

# ==============================================================================
# Nets of every pin and port
# ==============================================================================

# Timing is updated first, so that the constants are known
sta::worst_slack_cmd max

set net_of  [dict create]
set kind_of [dict create]
foreach net [get_nets -hierarchical *] {
    set name [get_full_name $net]
    set kind signal
    foreach pin [get_pins -quiet -of_objects $net] {
        dict set net_of [get_full_name $pin] $name
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            set kind constant
        } elseif {$kind eq "signal" && [sta::is_clock $pin]} {
            set kind clock
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {$port ne "NULL"} {
            dict set net_of [get_full_name $port] $name
        }
    }
    dict set kind_of $name $kind
}

# Pins left open, such as the outputs of the tree's dummy loads
foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell] {
        set name [get_full_name $pin]
        if {![dict exists $net_of $name]} {
            dict set net_of $name -
        }
    }
}
dict set kind_of - open

# ==============================================================================
# Table
# ==============================================================================

set out [open $table w]
puts $out [join [list view $view $odb_name $sdc_name $estimate] \t]

# Every pin with a limit, as the timer's own check reports it
proc limit_rows {kind corner} {
    set options [list -max_count 100000000 -no_line_splits -digits 6]
    if {[llength [sta::scenes]] > 1} {
        lappend options -scenes $corner
    }
    sta::redirect_string_begin
    report_check_types -max_$kind {*}$options
    set text [sta::redirect_string_end]

    set rows 0
    foreach line [split $text \n] {
        if {[regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit|^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+) \((MET|VIOLATED)\)$} \
                  $line -> pin limit value slack]} {
            error "repair_margins: cannot read the $kind check line '$line'"
        }
        if {![dict exists $::net_of $pin]} {
            error "repair_margins: pin $pin of the $kind check is not in the design"
        }
        set net [dict get $::net_of $pin]
        puts $::out [join [list $kind $corner $pin $net [dict get $::kind_of $net] $limit $value] \t]
        incr rows
    }
    if {!$rows} {
        error "repair_margins: the $kind check of corner $corner lists no pin"
    }
    puts "repair_margins: $::view $corner $rows pins with a $kind limit"
}

foreach corner $corners {
    limit_rows slew $corner
    limit_rows capacitance $corner
}

# Setup and recovery slack of every endpoint at the slow corner
if {"slow" in $corners} {
    set scene_options {}
    if {[llength [sta::scenes]] > 1} {
        set scene_options [list -scenes slow]
    }
    set ends  [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 {*}$scene_options]
    set worst ""
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        puts $out [join [list slack [get_full_name [$end pin]] [$end check_role] [format %.6f $slack]] \t]
    }
    if {$worst eq ""} {
        error "repair_margins: $view has no setup endpoint at the slow corner"
    }
    puts $out [join [list worst [format %.6f $worst]] \t]
    puts [format "repair_margins: %s slow %d endpoints, worst setup slack %.4f ns" $view [llength $ends] $worst]
}

puts $out end
close $out
