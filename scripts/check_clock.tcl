# ------------------------------------------------------------------------------
# check_clock.tcl
# Clock insertion delay and skew at one corner
# ------------------------------------------------------------------------------

set insertion_cap    2.7
set skew_cap         0.6
set insertion_target 2.4
set skew_target      0.45
set clock_name       clk

set corner   $::env(CLOCK_CORNER)
set mode     [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set odb_name [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "6_final.odb"}]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

# ==============================================================================
# Layout, corner and constraints
# ==============================================================================

# One corner a session, as sign-off reads it
set library_key [string toupper $corner]_LIB_FILES
if {![info exists ::env($library_key)]} {
    error "check_clock: no libraries for corner $corner"
}
foreach library $::env($library_key) {
    read_liberty $library
}
read_db [file join $::env(RESULTS_DIR) $odb_name]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_clock: applying [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

# The caps bind the core clock in func mode. In shift mode clk is the scan
# clock, which also reaches the configuration domain through the clock mux,
# and its figures are reported without the caps.
set sdc_key TRK_[string toupper $mode]_SDC
if {![info exists ::env($sdc_key)]} {
    error "check_clock: no SDC for mode $mode"
}
set ::clock_tree_built 1
read_sdc $::env($sdc_key)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# ==============================================================================
# Parasitics
# ==============================================================================

# A routed layout is extracted, taking the final SPEF where the flow wrote one
# after the database, and a layout with global routes or placement only is
# estimated
set block  [ord::get_db_block]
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
    set spef [file join $::env(OBJECTS_DIR) check_clock_$stage.spef]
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

# ==============================================================================
# Sinks
# ==============================================================================

# Configuration domain below the clock mux, through buffers and gates
set config_cells [dict create]
set nets [list [[[$block findInst u_cfg_clock_mux.u_cell] getFirstOutput] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match {sg13g2_buf*} [[$inst getMaster] getName]] || [string match {sg13g2_slgcp*} [[$inst getMaster] getName]]} {
            lappend nets [[$inst getFirstOutput] getNet]
        } else {
            dict set config_cells [$inst getName] 1
        }
    }
}

# Every flop, latch and SRAM clock pin that the clock reaches is a sink and
# counts in the skew. The clock gates lead their trees, so their clock pins
# are reported apart.
set groups  [dict create flops {} config {} latches {} srams {} gates {}]
set latches [dict create]
foreach cell [all_registers -clock $clock_name -level_sensitive -cells] {
    dict set latches [get_full_name $cell] 1
}

foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict lappend groups srams $pin
    } elseif {[get_property $cell is_clock_gate]} {
        continue
    } elseif {[dict exists $latches [get_full_name $cell]]} {
        dict lappend groups latches $pin
    } elseif {[dict exists $config_cells [[sta::sta_to_db_inst $cell] getName]]} {
        dict lappend groups config $pin
    } else {
        dict lappend groups flops $pin
    }
}

# Clock gate inputs reached by this clock
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        if {[get_property $pin is_clock] && [lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock_name] >= 0} {
            dict lappend groups gates $pin
        }
    }
}

# Every macro clock pin must be among the sinks, or the macro is not clocked
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {[llength [dict get $groups srams]] != $macro_count} {
    fail "[llength [dict get $groups srams]] of $macro_count SRAM clock pins are on $clock_name"
}
if {![llength [dict get $groups flops]]} {
    fail "no flop is clocked by $clock_name"
}

# ==============================================================================
# Arrivals
# ==============================================================================

set earliest {}
set latest   {}
puts [format "check_clock: %s, %s mode, %s corner, %s parasitics" $odb_name $mode $corner $parasitics]
puts [format "check_clock: %-7s %6s %9s %9s %9s" sinks count "min (ns)" "max (ns)" "slew (ns)"]
dict for {kind pins} $groups {
    if {![llength $pins]} {
        puts [format "check_clock: %-7s %6d" $kind 0]
        continue
    }
    set arrivals {}
    set slews    {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "no clock arrival at [get_full_name $pin]"
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
        lappend slews [get_property $pin slew_max_rise]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    puts [format "check_clock: %-7s %6d %9.3f %9.3f %9.3f" $kind [llength $pins] \
        [lindex $arrivals 0 0] [lindex $arrivals end 0] [tcl::mathfunc::max {*}$slews]]
    if {$kind ne "gates"} {
        lappend earliest [lindex $arrivals 0]
        lappend latest   [lindex $arrivals end]
    }
}

set earliest  [lindex [lsort -real -index 0 $earliest] 0]
set latest    [lindex [lsort -real -index 0 $latest] end]
set insertion [lindex $latest 0]
set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]

if {$mode eq "func"} {
    set insertion_limit [format "cap %.1f, target %.1f" $insertion_cap $insertion_target]
    set skew_limit      [format "cap %.2f, target %.2f" $skew_cap $skew_target]
} else {
    set insertion_limit "no cap in $mode mode"
    set skew_limit      "no cap in $mode mode"
}
puts [format "check_clock: %s insertion %.3f ns (%s) at %s" $corner $insertion $insertion_limit [lindex $latest 1]]
puts [format "check_clock: %s skew %.3f ns (%s) from %s" $corner $skew $skew_limit [lindex $earliest 1]]

if {$mode eq "func" && $insertion > $insertion_cap} {
    fail [format "insertion %.3f ns over the cap of %.1f ns" $insertion $insertion_cap]
}
if {$mode eq "func" && $skew > $skew_cap} {
    fail [format "skew %.3f ns over the cap of %.2f ns" $skew $skew_cap]
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check_clock: FAIL $failure"
    }
    exit 1
}
puts "check_clock: PASS"
