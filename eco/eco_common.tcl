# ------------------------------------------------------------------------------
# eco_common.tcl
# Netlist and placement procedures of the ECO stages
# ------------------------------------------------------------------------------

set eco_max_fanout $::env(ECO_MAX_FANOUT)

# ==============================================================================
# Nets
# ==============================================================================

proc instance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Loads as the resizer counts them, antenna diodes aside
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return $loads
}

proc is_buffer {inst} {
    set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {[llength $cells] && [get_property [lindex $cells 0] is_buffer]}]
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Nets that carry one signal: from the first driver that is not a buffer or
# delay cell, down through every buffer and delay cell below it
proc signal_copies {net} {
    for {set level 0} {$level < 16} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set copies [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_buffer $inst]} {
                continue
            }
            set output [buffer_output $inst]
            if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
                lappend copies $output
                lappend queue $output
            }
        }
    }
    return $copies
}

proc net_distance {net place} {
    lassign $place x y
    set best inf
    foreach iterm [$net getITerms] {
        lassign [instance_center [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# The copy of a signal nearest to a place with room for more loads
proc nearest_copy {net place {room 0}} {
    global eco_max_fanout
    set best NULL
    set best_distance inf
    foreach copy [signal_copies $net] {
        if {$room && [net_loads $copy] + $room > $eco_max_fanout} {
            continue
        }
        set distance [net_distance $copy $place]
        if {$distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        set best [nearest_copy $net $place 0]
    }
    return $best
}

# ==============================================================================
# Clock
# ==============================================================================

# A leaf of the same level as the sample, two levels up and down, with room
proc nearest_clock_leaf {sample place} {
    global eco_max_fanout
    set top $sample
    for {set level 0} {$level < 2} {incr level} {
        set driver [net_driver $top]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            error "eco: clock net [$top getName] is not driven by a buffer"
        }
        set top [[[$driver getInst] findITerm A] getNet]
    }
    set leaves [list $top]
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach net $leaves {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                    lappend next [buffer_output [$iterm getInst]]
                }
            }
        }
        set leaves $next
    }
    set best NULL
    set best_distance inf
    foreach net $leaves {
        if {[net_loads $net] >= $eco_max_fanout} {
            continue
        }
        set distance [net_distance $net $place]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no clock leaf with room near the sample [$sample getName]"
    }
    return $best
}

# Buffers of a gated tree, level by level from the gate
proc gated_tree {net} {
    set levels {}
    set nets [list $net]
    while {1} {
        set level {}
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                    lappend level [$iterm getInst]
                    lappend next [buffer_output [$iterm getInst]]
                }
            }
        }
        if {![llength $level]} {
            break
        }
        lappend levels $level
        set nets $next
    }
    if {[llength $levels] < 2} {
        error "eco: the model gated tree has [llength $levels] buffer levels"
    }
    return $levels
}

# ==============================================================================
# Placement targets
# ==============================================================================

proc mean_place {places} {
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    set count [llength $places]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc compare_x {targets a b} {
    return [expr {[lindex [dict get $targets [$a getName]] 0] - [lindex [dict get $targets [$b getName]] 0]}]
}

# Mean place of the cells that each new cell connects, refined over rounds
# as the places of new neighbours settle
proc place_targets {cells start_cells} {
    set targets [dict create]
    for {set round 0} {$round < 6} {incr round} {
        foreach inst $cells {
            set places {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    set name [$neighbour getName]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[dict exists $start_cells $name]} {
                        lappend places [instance_center $neighbour]
                    } elseif {[dict exists $targets $name]} {
                        lappend places [dict get $targets $name]
                    }
                }
            }
            if {[llength $places]} {
                dict set targets [$inst getName] [mean_place $places]
            }
        }
    }
    foreach inst $cells {
        if {![dict exists $targets [$inst getName]]} {
            error "eco: [$inst getName] connects no placed cell"
        }
    }
    return $targets
}

# ==============================================================================
# Scan chain
# ==============================================================================

# The new flops follow the flop of the engine's register block that is
# nearest to them and whose scan successor is a flop of that block as well
proc stitch_chain {flops targets start_cells} {
    global block
    set centre [mean_place [lmap flop $flops {dict get $targets [$flop getName]}]]
    set best NULL
    set best_distance inf
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name] || ![string match {u_regs.*} $name] \
                || [$inst findITerm SCD] eq "NULL" || [string match {*sync*} $name]} {
            continue
        }
        set q_net [[$inst findITerm Q] getNet]
        foreach iterm [$q_net getITerms] {
            set next [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "SCD" || ![string match {u_regs.*} [$next getName]] \
                    || [string match {*sync*} [$next getName]]} {
                continue
            }
            lassign [instance_center $inst] x y
            lassign [instance_center $next] nx ny
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) \
                                + abs($nx - [lindex $centre 0]) + abs($ny - [lindex $centre 1])}]
            if {$distance < $best_distance} {
                set best [list $inst $iterm]
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        error "eco: no scan flop of the register block to stitch after"
    }
    lassign $best previous successor_pin

    # Nearest neighbour order from the previous flop
    set order {}
    set place [instance_center $previous]
    set left $flops
    while {[llength $left]} {
        set nearest 0
        set nearest_distance inf
        for {set index 0} {$index < [llength $left]} {incr index} {
            set flop [lindex $left $index]
            lassign [dict get $targets [$flop getName]] x y
            set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        set flop [lindex $left $nearest]
        set left [lreplace $left $nearest $nearest]
        lappend order $flop
        set place [dict get $targets [$flop getName]]
    }

    set net [[$previous findITerm Q] getNet]
    foreach flop $order {
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
    }
    $successor_pin disconnect
    $successor_pin connect $net
    return [concat [list [$previous getName]] [lmap flop $order {$flop getName}] [list [[$successor_pin getInst] getName]]]
}

# ==============================================================================
# Fanout
# ==============================================================================

# Nets of the new cells over the fanout limit get buffers, each for a group
# of loads along the row direction, and the driver keeps the nearest loads
proc split_fanout {cells targets_name} {
    upvar $targets_name targets
    global block db eco_max_fanout start_cells
    set master [$db findMaster sg13g2_buf_4]
    set nets [dict create]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    set buffers {}
    set index 0
    dict for {name net} $nets {
        set loads [net_loads $net]
        if {$loads <= $eco_max_fanout} {
            continue
        }
        set driver [net_driver $net]
        set origin [place_of [$driver getInst] $targets]
        set count 0
        while {$loads - ($eco_max_fanout - $count) > $eco_max_fanout * $count} {
            incr count
        }
        # Release 1.1 loads stay on the net where they can, so that only new
        # loads move behind the buffers
        set old_pins {}
        set new_pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            lassign [place_of [$iterm getInst] $targets] x y
            set pin [list $iterm [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}] $x]
            if {[dict exists $start_cells [[$iterm getInst] getName]]} {
                lappend old_pins $pin
            } else {
                lappend new_pins $pin
            }
        }
        set pins [concat [lsort -real -index 1 $old_pins] [lsort -real -index 1 $new_pins]]
        set far [lsort -integer -index 2 [lrange $pins [expr {$eco_max_fanout - $count}] end]]
        set size [expr {int(ceil([llength $far] / double($count)))}]
        for {set group 0} {$group < $count} {incr group} {
            set members [lrange $far [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set buffer [odb::dbInst_create $block $master eco_fanout_$index]
            set output [odb::dbNet_create $block eco_fanout_net_$index]
            incr index
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            set places {}
            foreach member $members {
                set iterm [lindex $member 0]
                lappend places [place_of [$iterm getInst] $targets]
                $iterm disconnect
                $iterm connect $output
            }
            dict set targets [$buffer getName] [mean_place $places]
            lappend buffers $buffer
        }
        puts "eco: $name had $loads loads, $count buffers added"
    }
    return $buffers
}

proc place_of {inst targets} {
    if {[dict exists $targets [$inst getName]]} {
        return [dict get $targets [$inst getName]]
    }
    return [instance_center $inst]
}

# ==============================================================================
# Legal places in the fill
# ==============================================================================

# Free sites are the filler cells. A new cell takes a run of abutting
# fillers in a row near its target, the fillers are removed, and the rest of
# the run stays free for the fill that follows routing.
proc filler_rows {} {
    global block
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {y fillers} $rows {
        dict set rows $y [lsort -integer -index 0 $fillers]
    }
    return $rows
}

proc place_new_cells {cells targets} {
    global block
    set rows [filler_rows]
    set orients [dict create]
    foreach row [$block getRows] {
        dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set row_ys [lsort -integer [dict keys $rows]]
    set removed {}
    set sorted [lsort -decreasing -integer -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $cells]
    foreach inst $sorted {
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        lassign [dict get $targets [$inst getName]] tx ty
        set best {}
        set best_cost inf
        foreach y $row_ys {
            set row_cost [expr {abs($y + $height / 2 - $ty)}]
            if {$row_cost >= $best_cost} {
                continue
            }
            set fillers [dict get $rows $y]
            set count [llength $fillers]
            for {set first 0} {$first < $count} {incr first} {
                set start [lindex $fillers $first 0]
                set end [lindex $fillers $first 1]
                set last $first
                while {$end - $start < $width && $last + 1 < $count \
                           && [lindex $fillers [expr {$last + 1}] 0] == $end} {
                    incr last
                    set end [lindex $fillers $last 1]
                }
                if {$end - $start < $width} {
                    continue
                }
                set cost [expr {$row_cost + abs($start + $width / 2 - $tx)}]
                if {$cost < $best_cost} {
                    set best [list $y $first $last $start $end]
                    set best_cost $cost
                }
            }
        }
        if {![llength $best]} {
            error "eco: no free sites for [$inst getName]"
        }
        lassign $best y first last start end
        set fillers [dict get $rows $y]
        foreach filler [lrange $fillers $first $last] {
            set filler_inst [lindex $filler 2]
            if {$filler_inst ne ""} {
                lappend removed [$filler_inst getName]
                odb::dbInst_destroy $filler_inst
            }
        }
        set rest {}
        if {$end > $start + $width} {
            set rest [list [list [expr {$start + $width}] $end ""]]
        }
        dict set rows $y [concat [lrange $fillers 0 [expr {$first - 1}]] $rest [lrange $fillers [expr {$last + 1}] end]]
        $inst setOrient [dict get $orients $y]
        $inst setLocation $start $y
        $inst setPlacementStatus PLACED
        set moved [expr {(abs($start + $width / 2 - $tx) + abs($y + $height / 2 - $ty)) / double([$block getDefUnits])}]
        if {$moved > 20} {
            puts [format "eco: %s placed %.1f um from its target" [$inst getName] $moved]
        }
    }

    # Free sites left beside the new cells get filler cells again
    set filled 0
    dict for {y fillers} $rows {
        foreach filler $fillers {
            lassign $filler start end filler_inst
            if {$filler_inst eq ""} {
                incr filled [fill_gap $y $start $end [dict get $orients $y]]
            }
        }
    }
    puts "eco: [llength $cells] cells placed, [llength $removed] filler cells removed, $filled added"
    return $removed
}

# The fill of one gap, widest cells first. DPL's filler_placement is not used,
# because it misses filler cells that were created after its first call.
proc fill_gap {y start end orient} {
    global block db eco_filler_index
    if {![info exists eco_filler_index]} {
        set eco_filler_index 0
    }
    set masters [lsort -decreasing -integer -index 1 [lmap name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
        set master [$db findMaster $name]
        list $master [$master getWidth]
    }]]
    set count 0
    set x $start
    while {$x < $end} {
        set placed 0
        foreach entry $masters {
            lassign $entry master width
            if {$x + $width <= $end} {
                while {[$block findInst ECO_FILLER_$eco_filler_index] ne "NULL"} {
                    incr eco_filler_index
                }
                set inst [odb::dbInst_create $block $master ECO_FILLER_$eco_filler_index]
                incr eco_filler_index
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x $width
                incr count
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "eco: gap of [expr {$end - $x}] dbu at $x $y is narrower than any filler cell"
        }
    }
    return $count
}
