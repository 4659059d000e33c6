# ------------------------------------------------------------------------------
# check_sram.tcl
# SRAM read and input paths at one corner
# ------------------------------------------------------------------------------

set macro_names {
    u_sample_mem_0 u_sample_mem_1 u_sample_mem_2 u_sample_mem_3
    u_spectrum_mem_a u_spectrum_mem_b
}

# The wrapper ties A_BM, A_DLY and the BIST pins, which carry no path
set pin_groups {
    address A_ADDR\[*\]
    data    A_DIN\[*\]
    enables {A_MEN A_WEN A_REN}
}
set read_pins A_DOUT\[*\]

set corner   $::env(REPORT_CORNER)
set odb_name [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "6_final.odb"}]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

# ==============================================================================
# Layout, corner and constraints
# ==============================================================================

set library_key [string toupper $corner]_LIB_FILES
if {![info exists ::env($library_key)]} {
    error "check_sram: no libraries for corner $corner"
}
foreach library $::env($library_key) {
    read_liberty $library
}
read_db [file join $::env(RESULTS_DIR) $odb_name]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_sram: applying [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

# Sign-off parasitics of this corner
set spef [glob -nocomplain [file join $::env(REPORT_SPEF_DIR) ${corner}_*.spef]]
if {[llength $spef] != 1} {
    error "check_sram: no single $corner SPEF in $::env(REPORT_SPEF_DIR)"
}
set spef [lindex $spef 0]
if {[file mtime $spef] < [file mtime [file join $::env(RESULTS_DIR) $odb_name]]} {
    error "check_sram: [file tail $spef] is older than $odb_name"
}
read_spef $spef

read_sdc $::env(TRK_FUNC_SDC)
set_propagated_clock [all_clocks]

# ==============================================================================
# Macros
# ==============================================================================

set block [ord::get_db_block]
set found [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set found [lindex [split [$inst getName] .] 0] [$inst getName]
    }
}
set macros [dict create]
foreach short $macro_names {
    if {[dict exists $found $short]} {
        dict set macros $short [dict get $found $short]
    } else {
        fail "no macro instance for $short"
    }
}
foreach short [dict keys $found] {
    if {$short ni $macro_names} {
        fail "macro [dict get $found $short] is not one of the six SRAMs"
    }
}

# Worst slack in ns over the pins that carry a timed path, as {slack pin timed}
proc worst_slack {pins property} {
    set worst {{} {}}
    set timed 0
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        incr timed
        if {$timed == 1 || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $pin]]
        }
    }
    return [list {*}$worst $timed]
}

# Worst path through or to a pin
proc worst_path {pin check direction} {
    return [lindex [find_timing_paths -$direction [get_pins $pin] -path_delay $check \
                        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
}

# ==============================================================================
# Slacks
# ==============================================================================

set kinds {
    read_setup    {read setup}
    input_setup   {input setup}
    address_hold  {address hold}
    data_hold     {data hold}
    enables_hold  {enables hold}
}
set results [dict create]

dict for {short name} $macros {
    set cell [get_cells $name]

    set pins [get_pins -of_objects $cell -filter "lib_pin_name =~ $read_pins"]
    set worst [worst_slack $pins slack_max]
    dict set results $short read_setup [list {*}$worst [llength $pins]]

    # A read path is launched at the clock pin of its own macro
    if {[lindex $worst 2]} {
        set path_end  [worst_path [lindex $worst 1] max through]
        set clock_pin $name/A_CLK
        if {$path_end eq "" || $clock_pin ni [lmap path_pin [[$path_end path] pins] {get_full_name $path_pin}]} {
            fail "read path through [lindex $worst 1] is not launched at $clock_pin"
        }
    }

    set inputs {}
    dict for {group pattern} $pin_groups {
        set group_pins {}
        foreach lib_pin $pattern {
            lappend group_pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ $lib_pin"]
        }
        lappend inputs {*}$group_pins
        dict set results $short ${group}_hold [list {*}[worst_slack $group_pins slack_min] [llength $group_pins]]
    }
    dict set results $short input_setup [list {*}[worst_slack $inputs slack_max] [llength $inputs]]
}

# ==============================================================================
# Table
# ==============================================================================

set lines {}
lappend lines [format "%s corner, %s, %s, %s" $corner $odb_name [file tail $spef] [file tail $::env(TRK_FUNC_SDC)]]
lappend lines "slack in ns, with the timed pins of each group"
set header [format "%-17s" macro]
dict for {kind label} $kinds {
    append header [format " %-17s" $label]
}
lappend lines $header

dict for {short name} $macros {
    set row [format "%-17s" $short]
    dict for {kind label} $kinds {
        lassign [dict get $results $short $kind] slack pin timed count
        if {$timed} {
            append row [format " %7.3f (%2d/%2d)  " $slack $timed $count]
        } else {
            append row [format " %-17s" "none (0/$count)"]
            fail "$short $label: no timed path at the $corner corner"
        }
        if {$timed && $slack < 0} {
            fail [format "%s slack %.3f ns at %s (%s) at the %s corner" $label $slack $short $pin $corner]
        }
    }
    lappend lines $row
}

# Worst of each kind, with its path
dict for {kind label} $kinds {
    set worst {}
    dict for {short name} $macros {
        lassign [dict get $results $short $kind] slack pin timed
        if {$timed && (![llength $worst] || $slack < [lindex $worst 0])} {
            set worst [list $slack $pin $short]
        }
    }
    if {![llength $worst]} {
        continue
    }
    lassign $worst slack pin short

    set check     [expr {[string match *setup $kind] ? "max" : "min"}]
    set direction [expr {$kind eq "read_setup" ? "through" : "to"}]
    set path_end  [worst_path $pin $check $direction]
    if {$path_end eq ""} {
        fail "no $label path found at $pin"
        continue
    }
    set startpoint [get_full_name [get_property $path_end startpoint]]
    if {$kind eq "read_setup"} {
        set startpoint "[dict get $macros $short]/A_CLK to [lindex [split $startpoint /] end]"
    }
    lappend lines [format "worst %s %.3f ns, %s to %s" $label $slack $startpoint [get_full_name [$path_end pin]]]
}

# ==============================================================================
# Report
# ==============================================================================

set report_name check_sram_$corner
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    append report_name _[file rootname [file tail $::env(CHECK_CASE)]]
}
set report [file join $::env(REPORT_WORK) $report_name.rpt]
file mkdir $::env(REPORT_WORK)
set channel [open $report w]
foreach line $lines {
    puts "check_sram: $line"
    puts $channel $line
}
close $channel
puts "check_sram: table written to $report"

if {[llength $failures]} {
    foreach failure $failures {
        puts "check_sram: FAIL $failure"
    }
    exit 1
}
puts "check_sram: PASS"
