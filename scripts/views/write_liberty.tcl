# ------------------------------------------------------------------------------
# write_liberty.tcl
# Timing model of the trk block at one corner
# ------------------------------------------------------------------------------

set corner $::env(VIEWS_CORNER)
set model  $::env(VIEWS_OUT)

foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_ODB)

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name trk_$corner -cell_name trk $model

# ==============================================================================
# Flat port timing with the derates
# ==============================================================================

# Same index point as the model: every input launched at 0 by each clock with
# a transition of 0, and the external load on every output. The SPEF is read
# again after set_load, since the timer keeps each net's reduced model once it
# has been timed.
set inputs [all_inputs -no_clocks]
set add    {}
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock {*}$add $inputs
    set add -add_delay
}
set load $::env(VIEWS_LOAD)
set_load $load [all_outputs]
read_spef $::env(VIEWS_SPEF)

# Worst figure per port, clock, kind and edge, in ns
set flat [dict create]
proc keep {key value later} {
    global flat
    set value [expr {$value * 1e9}]
    if {![dict exists $flat $key] || ($later ? $value > [dict get $flat $key] : $value < [dict get $flat $key])} {
        dict set flat $key $value
    }
}

# Setup and hold requirement against the clock edge at the clock pin
foreach port [get_ports $inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {limit kind} {max setup min hold} {
            foreach end [find_timing_paths -${edge}_from $port -path_delay $limit \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                if {[$end target_clk] eq "NULL"} {
                    continue
                }
                set arrival [$end data_arrival_time]
                set latency [$end target_clk_delay]
                set figure  [expr {$kind eq "setup" ? $arrival - $latency : $latency - $arrival}]
                keep [list $name [get_name [$end target_clk]] $kind $edge] [expr {$figure + [$end margin]}] 1
            }
        }
    }
}

# Latest and earliest clock-to-output
foreach port [get_ports [all_outputs]] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {limit kind} {max late min early} {
            foreach clock [all_clocks] {
                foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $limit] {
                    keep [list $name [get_name $clock] $kind $edge] [$end data_arrival_time] [expr {$kind eq "late"}]
                }
            }
        }
    }
}

# ==============================================================================
# Shift onto flat timing
# ==============================================================================

# Each arc is shifted by its flat figure less the model at the index point,
# constant over the table, and only toward pessimism. Clock-to-output arcs
# hold one value, the late one or the early one as VIEWS_OUTPUT_LIMIT says.
set output_kind [dict get {max late min early} $::env(VIEWS_OUTPUT_LIMIT)]

proc interpolate {indices values at} {
    set last [expr {[llength $indices] - 2}]
    for {set i 0} {$i < $last && $at > [lindex $indices [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $indices $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values  $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($at - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

set channel [open $model]
set lines   [split [read $channel] \n]
close $channel

set pin   ""
set kind  ""
set table ""
set used  [dict create]
set worst [dict create setup 0.0 hold 0.0 $output_kind 0.0 kept 0.0 other 0.0 load 0.0]
set kept  0
set text  ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set capacitance 0.0
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.]+)} $line -> capacitance]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set kind  ""
        set clock ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        set kind [string map {setup_rising setup hold_rising hold rising_edge output} $type]
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge shape] && $kind in {setup hold}} {
        if {$shape ne "scalar"} {
            error "write_liberty: $pin $kind $edge is a $shape table, not a scalar"
        }
        set table constraint
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] && $kind eq "output"} {
        set table delay
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> indices]} {
        set indices [split [string map {" " ""} $indices] ,]
    } elseif {[regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent values rest] && $table ne ""} {
        set values [split [string map {" " ""} $values] ,]
        if {$table eq "constraint"} {
            set key     [list $pin $clock $kind $edge]
            set nominal [lindex $values 0]
        } else {
            set key     [list $pin $clock $output_kind $edge]
            set nominal [interpolate $indices $values [expr {$capacitance + $load}]]
        }
        if {![dict exists $flat $key]} {
            error "write_liberty: the model arc $key has no flat path"
        }
        dict set used $key 1
        set kind_of_key [lindex $key 2]
        set difference  [expr {[dict get $flat $key] - $nominal}]
        set offset      [expr {$kind_of_key eq "early" ? min($difference, 0.0) : max($difference, 0.0)}]
        if {$offset != $difference} {
            incr kept
            dict set worst kept [expr {max([dict get $worst kept], abs($difference))}]
        }
        dict set worst $kind_of_key [expr {max([dict get $worst $kind_of_key], abs($offset))}]

        # What the one clock-to-output value leaves out, and the shift's error
        # at the largest load if the whole delay scaled with the derate
        if {$table eq "delay"} {
            set other [expr {$output_kind eq "late" ? "early" : "late"}]
            set spread [expr {abs([dict get $flat [lreplace $key 2 2 $other]] - $nominal - $offset)}]
            dict set worst other [expr {max([dict get $worst other], $spread)}]
            set drift [expr {abs($offset * ([lindex $values end] - $nominal) / $nominal)}]
            if {$drift >= [dict get $worst load]} {
                dict set worst load $drift
                set largest_load [lindex $indices end]
            }
        }

        set shifted {}
        foreach value $values {
            lappend shifted [format %.5f [expr {$value + $offset}]]
        }
        set line "${indent}values(\"[join $shifted ,]\")$rest"
        set table ""
    } elseif {[regexp {\{\s*$} $line]} {
        set table ""
    }
    append text $line \n
}
set text [string range $text 0 end-1]

dict for {key value} $flat {
    if {[lindex $key 2] in [list setup hold $output_kind] && ![dict exists $used $key]} {
        error "write_liberty: flat path $key has no model arc"
    }
}
puts [format "write_liberty: %d arcs shifted, largest shifts setup %.4f, hold %.4f, %s %.4f ns" \
    [dict size $used] [dict get $worst setup] [dict get $worst hold] $output_kind [dict get $worst $output_kind]]
puts [format "write_liberty: %d arcs kept, the largest difference of the other sign %.4f ns" \
    $kept [dict get $worst kept]]

# ==============================================================================
# Supply pins
# ==============================================================================

# write_timing_model writes them as signal inputs. They become pg_pins with a
# voltage map, as in the kit's SRAM models.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "write_liberty: $model has no nom_voltage"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name    [$bterm getName]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set level   [expr {$type eq "POWER" ? $voltage : "0.0"}]
    set pg_pin  "pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : $name;\n    \}"
    if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pg_pin text]} {
        error "write_liberty: $model has no pin $name"
    }
    append voltage_maps "  voltage_map ($name, $level);\n"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text

# ==============================================================================
# Header
# ==============================================================================

set channel [open $::env(VIEWS_SDC)]
set factors {}
foreach {- limit factor} [regexp -all -inline {set_timing_derate\s+-(early|late)\s+([0-9.]+)} [read $channel]] {
    lappend factors "$limit $factor"
}
close $channel
set factors [join [lsort -unique $factors] {, }]
set use     [dict get {late "the latest arrival, for setup" early "the earliest arrival, for hold"} $output_kind]
set loss    [dict get {late "hold" early "setup"} $output_kind]

set channel [open $model w]
puts $channel "/*"
puts $channel " * trk at $corner, func mode only (test_mode and scan_en at 0)"
puts $channel " * Generated by scripts/views/write_liberty.tcl from [file tail $::env(VIEWS_ODB)],"
puts $channel " * [file tail $::env(VIEWS_SPEF)] and [file tail $::env(VIEWS_SDC)]"
puts $channel " *"
puts $channel " * Setup and hold are scalars at an input transition of 0, and each"
puts $channel " * clock-to-output is indexed by the total load on the pin, of which the"
puts $channel " * block's own wire is the pin capacitance."
puts $channel " *"
puts $channel " * write_timing_model leaves out set_timing_derate, so each setup, hold and"
puts $channel " * clock-to-output value was then shifted by its difference to flat timing"
puts $channel " * with the SDC's derates ($factors), where that made the arc more"
puts $channel " * pessimistic. The difference is taken at an input transition of 0 and a"
puts $channel " * load of $load pF plus the pin capacitance, and the shift is constant over"
puts $channel " * the table. This is close because the derated part is a fixed fraction of"
puts $channel " * the block's internal delay, which barely depends on the port's slew and"
puts $channel " * load. The shift leaves out the derate of the output driver's change in"
puts $channel [format " * delay with load, estimated at up to %.3f ns at %g pF." [dict get $worst load] $largest_load]
puts $channel [format " * Largest shifts: setup %+.3f, hold %+.3f, clock-to-output %+.3f ns." \
    [dict get $worst setup] [dict get $worst hold] \
    [expr {$output_kind eq "early" ? -[dict get $worst early] : [dict get $worst late]}]]
puts $channel " *"
puts $channel " * Each clock-to-output arc holds $use at the chip,"
puts $channel [format " * so %s at the chip through the outputs is optimistic by up to %.3f ns" $loss [dict get $worst other]]
puts $channel " * at this corner. The block's own on-chip variation is included, so the"
puts $channel " * chip's cell derates must not be applied to this cell."
puts $channel " */"
puts -nonewline $channel $text
close $channel
puts "write_liberty: $model"
