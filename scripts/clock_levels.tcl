# ------------------------------------------------------------------------------
# clock_levels.tcl
# Clock network by root and level
# ------------------------------------------------------------------------------

set roots {clk cfg_clk}

set odb_name [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "6_final.odb"}]
set odb_file [file join $::env(RESULTS_DIR) $odb_name]

# ==============================================================================
# Layout and libraries
# ==============================================================================

foreach file [concat $::env(SLOW_LIB_FILES) [list $odb_file]] {
    if {![file exists $file]} {
        error "clock_levels: $file is missing"
    }
}
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $odb_file

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "clock_levels: applying [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Pin kinds
# ==============================================================================

# Register and gate clock pins as odb terminals, taken from Liberty
set pin_kinds [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set pin_kinds [sta::sta_to_db_pin $pin] flop
}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set pin_kinds [sta::sta_to_db_pin $pin] latch
}
set gates [get_cells -hierarchical -filter "is_clock_gate == 1"]
foreach gate $gates {
    foreach pin [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"] {
        dict set pin_kinds [sta::sta_to_db_pin $pin] gate
    }
}

set master_kinds [dict create]
proc master_kind {master} {
    set name [$master getName]
    if {![dict exists $::master_kinds $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master isBlock]} {
            set kind macro
        } elseif {$cell eq ""} {
            set kind ""
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set kind repeater
        } elseif {[string match sg13g2_mux2_* $name]} {
            set kind mux
        } else {
            set kind ""
        }
        dict set ::master_kinds $name $kind
    }
    return [dict get $::master_kinds $name]
}

# Kind of a clock load: flop, latch, sram, gate, repeater, mux, test (the
# clock mux input that only test mode selects) or other
proc load_kind {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $::pin_kinds $iterm]} {
        set kind [dict get $::pin_kinds $iterm]
        if {[$master isBlock]} {
            return sram
        }
        return $kind
    }
    switch [master_kind $master] {
        repeater {
            return repeater
        }
        mux {
            # test_mode is held low in function mode, so the mux passes A0
            # alone. Its A1 input is listed but not followed.
            switch [[$iterm getMTerm] getName] {
                A0 { return mux }
                A1 { return test }
            }
        }
    }
    return other
}

proc load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc output_net {inst} {
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
        return NULL
    }
    return [$output getNet]
}

# ==============================================================================
# Walk from each root
# ==============================================================================

# Per cell: root, level, gated flag and kind. Sinks per root and level.
set cells     [dict create]
set sinks     [dict create]
set reached   [dict create]
set elsewhere {}

foreach root $roots {
    set port [$block findBTerm $root]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock_levels: no clock net on port $root"
    }
    if {![llength [load_pins [$port getNet]]]} {
        error "clock_levels: the net of port $root has no load"
    }

    set frontier [list [list [$port getNet] 0]]
    for {set level 1} {[llength $frontier]} {incr level} {
        set next {}
        foreach entry $frontier {
            lassign $entry net gated
            foreach iterm [load_pins $net] {
                set inst [$iterm getInst]
                set kind [load_kind $iterm]
                if {$kind in {flop latch sram gate}} {
                    dict lappend sinks $root,$level [list $kind $gated]
                    dict set reached $iterm 1
                }
                if {$kind in {test other}} {
                    lappend elsewhere [list $root $level $kind [$inst getName]/[[$iterm getMTerm] getName]]
                    continue
                }
                if {$kind ni {gate repeater mux} || [dict exists $cells $inst]} {
                    continue
                }
                dict set cells $inst [list $root $level $gated $kind]
                set net_out [output_net $inst]
                if {$net_out ne "NULL"} {
                    lappend next [list $net_out [expr {$gated || $kind eq "gate"}]]
                }
            }
        }
        set frontier $next
    }
}

# ==============================================================================
# Dummy loads
# ==============================================================================

# A repeater is dead when its output drives nothing or only dead repeaters,
# so the cells are visited deepest first
set repeaters {}
dict for {inst entry} $cells {
    if {[lindex $entry 3] eq "repeater"} {
        lappend repeaters [list [lindex $entry 1] $inst]
    }
}
set dead [dict create]
foreach item [lsort -integer -decreasing -index 0 $repeaters] {
    set inst [lindex $item 1]
    set net_out [output_net $inst]
    set live 0
    if {$net_out ne "NULL"} {
        foreach iterm [load_pins $net_out] {
            if {![dict exists $dead [$iterm getInst]]} {
                set live 1
                break
            }
        }
    }
    if {!$live} {
        dict set dead $inst 1
    }
}

# ==============================================================================
# Levels
# ==============================================================================

puts "clock_levels: $odb_name, slow Liberty"
puts "clock_levels: cells below and above a clock gate, fanout min/mean/max of live outputs,"
puts "clock_levels: flops and the gated ones among them, gates, latches and SRAMs reached, dummy loads,"
puts "clock_levels: masters without the sg13g2_ prefix"
set flop_levels [dict create]
foreach root $roots {
    set rows [dict create]
    dict for {inst entry} $cells {
        lassign $entry cell_root level gated kind
        if {$cell_root eq $root} {
            dict lappend rows $level $inst
        }
    }
    dict for {key entries} $sinks {
        lassign [split $key ,] sink_root level
        if {$sink_root eq $root && ![dict exists $rows $level]} {
            dict set rows $level {}
        }
    }

    puts [format "clock_levels: %-7s %5s %5s %5s %5s %13s %5s %5s %5s %5s %5s %5s  %s" \
        $root level cells below above fanout flops gated gates latch sram dummy masters]
    foreach level [lsort -integer [dict keys $rows]] {
        set masters [dict create]
        set fanouts {}
        set gated_count 0
        set dummy_count 0
        foreach inst [dict get $rows $level] {
            dict incr masters [string map {sg13g2_ ""} [[$inst getMaster] getName]]
            incr gated_count [lindex [dict get $cells $inst] 2]
            if {[dict exists $dead $inst]} {
                incr dummy_count
                continue
            }
            set net_out [output_net $inst]
            if {$net_out ne "NULL"} {
                lappend fanouts [llength [load_pins $net_out]]
            }
        }
        set counts [dict create flop 0 flop_gated 0 gate 0 latch 0 sram 0]
        if {[dict exists $sinks $root,$level]} {
            foreach sink [dict get $sinks $root,$level] {
                lassign $sink kind gated
                dict incr counts $kind
                if {$kind eq "flop" && $gated} {
                    dict incr counts flop_gated
                }
            }
        }
        if {[dict get $counts flop]} {
            dict lappend flop_levels $root $level
        }
        if {[llength $fanouts]} {
            set fanout [format "%d/%.1f/%d" [tcl::mathfunc::min {*}$fanouts] \
                [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] [tcl::mathfunc::max {*}$fanouts]]
        } else {
            set fanout -
        }
        set cell_count [llength [dict get $rows $level]]
        set master_text [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
            string cat $name " " $count
        }] ", "]
        if {$master_text eq ""} {
            set master_text -
        }
        puts [format "clock_levels: %-7s %5d %5d %5d %5d %13s %5d %5d %5d %5d %5d %5d  %s" \
            $root $level $cell_count $gated_count [expr {$cell_count - $gated_count}] $fanout \
            [dict get $counts flop] [dict get $counts flop_gated] [dict get $counts gate] \
            [dict get $counts latch] [dict get $counts sram] $dummy_count $master_text]
    }
}

set others {}
foreach entry $elsewhere {
    lassign $entry root level kind pin
    if {$kind eq "test"} {
        puts "clock_levels: $root reaches $pin at level $level, which only test mode selects (not followed)"
    } else {
        lappend others $pin
    }
}
if {[llength $others]} {
    puts "clock_levels: [llength $others] loads of the clock network are neither clock cells nor sinks: [lrange $others 0 9]"
}

# ==============================================================================
# Summary
# ==============================================================================

set masters [dict create]
foreach inst [dict keys $cells] {
    set master [$inst getMaster]
    dict incr masters [$master getName]
    dict set areas [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "clock_levels: %-28s %7s %11s" "clock cells by master" count "area (um2)"]
set total_area 0.0
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    set area [expr {$count * [dict get $areas $name]}]
    set total_area [expr {$total_area + $area}]
    puts [format "clock_levels: %-28s %7d %11.1f" $name $count $area]
}
puts [format "clock_levels: %-28s %7d %11.1f" total [dict size $cells] $total_area]

set originals 0
set copies    0
dict for {inst entry} $cells {
    if {[lindex $entry 3] eq "gate"} {
        if {[regexp {_copy[0-9]+$} [$inst getName]]} {
            incr copies
        } else {
            incr originals
        }
    }
}
set named 0
foreach inst [dict keys $dead] {
    incr named [string match clkload* [$inst getName]]
}
puts "clock_levels: clock gates [expr {$originals + $copies}], $originals from the netlist and $copies copies (*_copyN)"
puts "clock_levels: dummy loads [dict size $dead], $named of them named clkload*"
foreach root $roots {
    if {![dict exists $flop_levels $root]} {
        puts "clock_levels: $root reaches no flop"
        continue
    }
    set levels [dict get $flop_levels $root]
    puts "clock_levels: $root flops at levels [tcl::mathfunc::min {*}$levels] (shortest) to [tcl::mathfunc::max {*}$levels] (longest)"
}

# Clock cells that no root reaches, found by their nets
set unreached [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $cells $inst] || [dict exists $reached $iterm]} {
            continue
        }
        if {[master_kind [$inst getMaster]] in {repeater mux} || [dict exists $pin_kinds $iterm]} {
            dict set unreached [$inst getName] 1
        }
    }
}
if {[dict size $unreached]} {
    puts "clock_levels: [dict size $unreached] cells on clock nets are reached from no root: [lrange [dict keys $unreached] 0 9]"
}
