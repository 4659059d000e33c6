# ------------------------------------------------------------------------------
# port_hold.tcl
# Hold cells on the input ports and their timing
# ------------------------------------------------------------------------------

set interfaces {
    stream   {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
    register {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
    resets   {rst_n cfg_rst_n}
    test     {test_mode scan_en scan_in[*]}
}
set clock_ports {clk cfg_clk}

# Planned places, in um of Manhattan distance from the pin. The root buffer
# is placed 2 um inside the core at the height of the clk pin, about 18 um
# from it. The stream data registers must stay within 250 um of their pins,
# in the south-west corner of the logic strip west of the macros.
set root_limit   30.0
set stream_limit 250.0

set corner   $::env(REPORT_CORNER)
set mode     $::env(REPORT_MODE)
set odb_name [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "6_final.odb"}]
set layout   [expr {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)}]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

# ==============================================================================
# Layout, corner and constraints
# ==============================================================================

set library_key [string toupper $corner]_LIB_FILES
if {![info exists ::env($library_key)]} {
    error "port_hold: no libraries for corner $corner"
}
foreach library $::env($library_key) {
    read_liberty $library
}
read_db [file join $::env(RESULTS_DIR) $odb_name]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "port_hold: applying [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

set spef [glob -nocomplain [file join $::env(REPORT_SPEF_DIR) ${corner}_*.spef]]
if {[llength $spef] != 1} {
    error "port_hold: no single $corner SPEF in $::env(REPORT_SPEF_DIR)"
}
set spef [lindex $spef 0]
if {[file mtime $spef] < [file mtime [file join $::env(RESULTS_DIR) $odb_name]]} {
    error "port_hold: [file tail $spef] is older than $odb_name"
}
read_spef $spef

set sdc_key TRK_[string toupper $mode]_SDC
if {![info exists ::env($sdc_key)]} {
    error "port_hold: no SDC for mode $mode"
}
read_sdc $::env($sdc_key)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}
lappend lines [format "%s mode, %s corner, %s, %s" $mode $corner $odb_name [file tail $spef]]

# Every input port but the clocks belongs to one interface
set listed {}
dict for {interface patterns} $interfaces {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        error "port_hold: no port of interface $interface"
    }
    dict set interface_ports $interface $ports
    lappend listed {*}[lmap port $ports {get_name $port}]
}
foreach port [all_inputs] {
    if {[get_name $port] ni [concat $listed $clock_ports]} {
        fail "input [get_name $port] belongs to no interface"
    }
    if {[[$block findBTerm [get_name $port]] getNet] eq "NULL"} {
        error "port_hold: input [get_name $port] is not connected"
    }
}

# ==============================================================================
# Cells on the port paths
# ==============================================================================

# Cells from an input port up to the first sequential cells, as
# {cells capture_pins}. The walk stops at flops, latches, clock gates and
# macros, and at clock nets, which the clock mux starts.
proc is_sequential {master} {
    if {[$master isBlock]} {
        return 1
    }
    foreach clock_pin {CLK GATE GATE_N} {
        if {[$master findMTerm $clock_pin] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc port_paths {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set cells [dict create]
    set captures {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_sequential [$inst getMaster]]} {
                lappend captures $iterm
                continue
            }
            if {[dict exists $cells [$inst getName]]} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && [$next getSigType] ne "CLOCK"} {
                    lappend nets $next
                }
            }
        }
    }
    return [list $cells $captures]
}

# Delay cells by their names, buffers and the rest
proc path_kind {inst} {
    set cell [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match sg13g2_dlygate* $cell]} {
        return [expr {[string match hold_mend* $name] ? "port hold" : ([string match hold* $name] ? "repair hold" : "other delay")}]
    }
    if {[regexp {^sg13g2_buf_[0-9]+$} $cell]} {
        foreach prefix {input fanout wire} {
            if {[string match $prefix* $name]} {
                return "$prefix buffers"
            }
        }
        return "other buffers"
    }
    return other
}

set path_kinds {
    {port hold} {repair hold} {other delay}
    {input buffers} {fanout buffers} {wire buffers} {other buffers} other
}

# Table row of a set of cells, registers reached and ports
proc path_row {label cells registers port_count} {
    set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
    set die_x   [[[ord::get_db_block] getDieArea] xMin]
    set counts  [dict create]
    foreach kind $::path_kinds {
        dict set counts $kind 0
    }
    set delay_area  0.0
    set buffer_area 0.0
    set repeaters   0
    set west        0
    dict for {name inst} $cells {
        set kind [path_kind $inst]
        dict incr counts $kind
        if {$kind eq "other"} {
            continue
        }
        set master [$inst getMaster]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *buffers $kind]} {
            set buffer_area [expr {$buffer_area + $area}]
        } else {
            set delay_area [expr {$delay_area + $area}]
        }
        incr repeaters
        if {[lindex [$inst getLocation] 0] - $die_x <= 150 * $dbu} {
            incr west
        }
    }
    set row [format "%-9s %5d %5d" $label $port_count $registers]
    foreach kind $::path_kinds {
        append row [format " %9d" [dict get $counts $kind]]
    }
    append row [format " %9.1f %9.1f %6d/%-6d" $delay_area $buffer_area $west $repeaters]
    return $row
}

if {$layout} {
    lappend lines "cells between the input ports and their first registers"
    lappend lines "delay cells by name (hold_mend* from the port mending after the tree, hold* from repair_timing),"
    lappend lines "buffers by name, other cells, the areas of the delay cells and buffers in um2, and how many of"
    lappend lines "these lie within 150 um of the west edge"
    set header [format "%-9s %5s %5s" interface ports regs]
    foreach kind {hold_mend hold dly_other input fanout wire buf_other other} {
        append header [format " %9s" $kind]
    }
    append header [format " %9s %9s %13s" "dly um2" "buf um2" "west"]
    lappend lines $header

    set all_cells     [dict create]
    set all_registers {}
    dict for {interface ports} $interface_ports {
        set cells     [dict create]
        set registers {}
        foreach port $ports {
            lassign [port_paths [get_name $port]] port_cells captures
            set cells [dict merge $cells $port_cells]
            lappend registers {*}[lmap iterm $captures {[$iterm getInst] getName}]
            dict set capture_pins [get_name $port] $captures
        }
        set registers [lsort -unique $registers]
        lappend lines [path_row $interface $cells [llength $registers] [llength $ports]]
        set all_cells [dict merge $all_cells $cells]
        lappend all_registers {*}$registers
    }
    lappend lines [path_row all $all_cells [llength [lsort -unique $all_registers]] [llength $listed]]
    lappend lines "the all row counts once the cells and registers that two interfaces share"
}

# ==============================================================================
# Hold timing of the port paths
# ==============================================================================

lappend lines "hold from the input ports, times in ns"
lappend lines [format "%-9s %6s %-8s %11s %15s %8s %8s  %s" interface ends clocks "input delay" "clock arrival" worst median "worst endpoint"]
set worst_path {}
dict for {interface ports} $interface_ports {
    set path_ends [find_timing_paths -from $ports -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $path_ends]} {
        lappend lines [format "%-9s %6d  no hold check in %s mode" $interface 0 $mode]
        continue
    }

    # Path ends are read before any other timing query, which frees them
    set clocks   {}
    set arrivals {}
    set slacks   {}
    set worst    {}
    foreach path_end $path_ends {
        lappend clocks [get_name [$path_end target_clk]]
        lappend arrivals [expr {[$path_end target_clk_delay] * 1e9}]
        set slack [expr {[$path_end slack] * 1e9}]
        lappend slacks $slack
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
        }
    }
    set arrivals [lsort -real $arrivals]
    set slacks   [lsort -real $slacks]

    # Early arrival at the pins, which is the minimum input delay
    set input_delay [tcl::mathfunc::max {*}[lmap port $ports {get_property [sta::get_port_pin $port] arrival_min_rise}]]

    lappend lines [format "%-9s %6d %-8s %11.3f %7.3f to %5.3f %8.3f %8.3f  %s" $interface [llength $path_ends] \
        [join [lsort -unique $clocks] ,] $input_delay [lindex $arrivals 0] [lindex $arrivals end] \
        [lindex $worst 0] [lindex $slacks [expr {[llength $slacks] / 2}]] [lindex $worst 2]]
    if {![llength $worst_path] || [lindex $worst 0] < [lindex $worst_path 1]} {
        set worst_path [list $interface {*}$worst]
    }
}

# Worst path example
if {[llength $worst_path]} {
    lassign $worst_path interface slack startpoint endpoint
    lappend lines "worst port hold path, $interface interface"
    sta::redirect_string_begin
    report_checks -from [get_ports $startpoint] -to [get_pins $endpoint] -path_delay min -format full_clock_expanded -fields {fanout}
    lappend lines {*}[split [string trimright [sta::redirect_string_end]] \n]
}

# ==============================================================================
# Clock root and stream registers
# ==============================================================================

proc centre {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc pin_centre {port_name} {
    return [centre [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]]
}

if {$layout} {
    set core      [$block getCoreArea]
    set corner_sw [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]]
    set clock_pin [pin_centre clk]

    set root [$block findInst clock_root]
    if {$root eq "NULL"} {
        fail "no clock_root instance"
    } else {
        if {[[[$root findITerm A] getNet] getName] ne [[[$block findBTerm clk] getNet] getName]} {
            fail "clock_root is not driven from the clk pin"
        }
        set root_place [centre [$root getBBox]]
        set root_distance [distance $root_place $clock_pin]
        lappend lines [format "clk pin at (%.2f, %.2f), south-west core corner at (%.2f, %.2f)" {*}$clock_pin {*}$corner_sw]
        lappend lines [format "clock_root at (%.2f, %.2f), %.2f um from the clk pin and %.2f um from the core corner" \
            {*}$root_place $root_distance [distance $root_place $corner_sw]]
        if {$root_distance > $root_limit} {
            fail [format "clock_root %.2f um from the clk pin, over %.0f um" $root_distance $root_limit]
        }
    }

    # First registers of the stream inputs, each measured from its own pin.
    # Only the data registers are held to the limit, since the handshake
    # inputs reach the stream's counters and state wherever those are placed.
    foreach {group patterns} {
        data      {s_axis_tdata[*]}
        handshake {s_axis_tvalid s_axis_tlast}
    } {
        set measured {}
        foreach port [get_ports $patterns] {
            set port_name [get_name $port]
            foreach iterm [dict get $capture_pins $port_name] {
                set inst  [$iterm getInst]
                set place [centre [$inst getBBox]]
                lappend measured [list [distance $place [pin_centre $port_name]] [$inst getName] $port_name {*}$place]
            }
        }
        if {![llength $measured]} {
            fail "no register is reached from the stream $group inputs"
            continue
        }
        set measured [lsort -real -index 0 $measured]
        set xs [lmap entry $measured {lindex $entry 3}]
        set ys [lmap entry $measured {lindex $entry 4}]
        lassign [lindex $measured end] farthest_distance farthest_register farthest_port
        lappend lines [format "stream %s registers: %d, from %s" $group \
            [llength [lsort -unique [lmap entry $measured {lindex $entry 1}]]] $patterns]
        lappend lines [format "  placed within (%.2f, %.2f) to (%.2f, %.2f)" \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        lappend lines [format "  %.2f to %.2f um from their pins, median %.2f um, farthest %s from %s" \
            [lindex $measured 0 0] $farthest_distance [lindex $measured [expr {[llength $measured] / 2}] 0] \
            $farthest_register $farthest_port]
        if {$group eq "data" && $farthest_distance > $stream_limit} {
            fail [format "stream data register %s %.2f um from pin %s, over %.0f um" \
                $farthest_register $farthest_distance $farthest_port $stream_limit]
        }
    }
}

# ==============================================================================
# Report
# ==============================================================================

set report_name port_hold_${mode}_$corner
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    append report_name _[file rootname [file tail $::env(CHECK_CASE)]]
}
set report [file join $::env(REPORT_WORK) $report_name.rpt]
file mkdir $::env(REPORT_WORK)
set channel [open $report w]
foreach line $lines {
    puts "port_hold: $line"
    puts $channel $line
}
close $channel
puts "port_hold: written to $report"

if {[llength $failures]} {
    foreach failure $failures {
        puts "port_hold: FAIL $failure"
    }
    exit 1
}
puts "port_hold: PASS"
