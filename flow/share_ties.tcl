# ------------------------------------------------------------------------------
# share_ties.tcl
# Shared tie cells grouped by load location
# ------------------------------------------------------------------------------

# Each group holds at most eight loads within the radius of its centre
# (Manhattan), and its tie cell is placed at the centre. Beyond 30 um each
# further micron of radius saves fewer than five cells on this block.
set tie_radius 30.0
set tie_fanout 8

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Loads of the tie cells
# ==============================================================================

set tie_cells {
    sg13g2_tiehi {pin L_HI name tie_high}
    sg13g2_tielo {pin L_LO name tie_low}
}

set loads     [dict create sg13g2_tiehi {} sg13g2_tielo {}]
set before    [dict create sg13g2_tiehi 0 sg13g2_tielo 0]
set after     $before
set old_cells {}
set old_nets  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_cells $master]} {
        continue
    }
    dict incr before $master
    set output [$inst findITerm [dict get $tie_cells $master pin]]
    set net    [$output getNet]

    # A tie net that reaches a port is left as it is, since removing it
    # would leave the port without a driver
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
        dict incr after $master
        continue
    }
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    error "share_ties: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
                }
                dict lappend loads $master [list $x $y $iterm]
            }
        }
        lappend old_nets $net
    }
    lappend old_cells $inst
}

set cell_count [expr {[dict get $before sg13g2_tiehi] + [dict get $before sg13g2_tielo]}]
if {!$cell_count} {
    error "share_ties: no tie cell in the design"
}
set load_count [expr {[llength [dict get $loads sg13g2_tiehi]] + [llength [dict get $loads sg13g2_tielo]]}]
puts [format "share_ties: before, %d sg13g2_tiehi and %d sg13g2_tielo for %d loads" \
    [dict get $before sg13g2_tiehi] [dict get $before sg13g2_tielo] $load_count]

# Old cells and nets
foreach net $old_nets {
    odb::dbNet_destroy $net
}
foreach inst $old_cells {
    odb::dbInst_destroy $inst
}

# ==============================================================================
# Grouping
# ==============================================================================

# Loads are taken in order of x, and each group starts at the first free load
# and takes its nearest free neighbours while they fit. A group fits in the
# radius when its extent along both diagonals (x + y and x - y) is at most
# twice the radius, and its centre is the middle of those two extents.
proc group_loads {loads radius fanout} {
    set size    [expr {2 * $radius}]
    set buckets [dict create]
    set keyed   {}
    set index   0
    foreach load $loads {
        lassign $load x y
        dict lappend buckets [list [expr {int(floor($x / $size))}] [expr {int(floor($y / $size))}]] $index
        lappend keyed [list $x $y $index]
        incr index
    }
    set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set used   [lrepeat [llength $loads] 0]
    set groups {}
    foreach seed [lmap entry $order {lindex $entry 2}] {
        if {[lindex $used $seed]} {
            continue
        }
        lassign [lindex $loads $seed] seed_x seed_y
        set column [expr {int(floor($seed_x / $size))}]
        set row    [expr {int(floor($seed_y / $size))}]
        set near   {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach other [dict get $buckets $key] {
                    if {$other == $seed || [lindex $used $other]} {
                        continue
                    }
                    lassign [lindex $loads $other] x y
                    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                    if {$distance <= $size} {
                        lappend near [list $distance $other]
                    }
                }
            }
        }

        set members [list $seed]
        set u_min [expr {$seed_x + $seed_y}]
        set u_max $u_min
        set v_min [expr {$seed_x - $seed_y}]
        set v_max $v_min
        foreach entry [lsort -integer -index 0 $near] {
            if {[llength $members] == $fanout} {
                break
            }
            set other [lindex $entry 1]
            lassign [lindex $loads $other] x y
            set u [expr {$x + $y}]
            set v [expr {$x - $y}]
            if {max($u_max, $u) - min($u_min, $u) <= $size && max($v_max, $v) - min($v_min, $v) <= $size} {
                lappend members $other
                set u_min [expr {min($u_min, $u)}]
                set u_max [expr {max($u_max, $u)}]
                set v_min [expr {min($v_min, $v)}]
                set v_max [expr {max($v_max, $v)}]
            }
        }
        foreach member $members {
            lset used $member 1
        }
        set u [expr {($u_min + $u_max) / 2.0}]
        set v [expr {($v_min + $v_max) / 2.0}]
        lappend groups [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}] \
            [lmap member $members {lindex $loads $member 2}]]
    }
    return $groups
}

# ==============================================================================
# New tie cells
# ==============================================================================

set kept     [expr {[dict get $after sg13g2_tiehi] + [dict get $after sg13g2_tielo]}]
set largest  0
set farthest 0.0
dict for {master settings} $tie_cells {
    set tie_master [$db findMaster $master]
    set pin        [dict get $settings pin]
    set prefix     [dict get $settings name]
    set width      [$tie_master getWidth]
    set height     [$tie_master getHeight]
    set index      0
    foreach group [group_loads [dict get $loads $master] [expr {round($tie_radius * $dbu)}] $tie_fanout] {
        lassign $group x y members
        set inst [odb::dbInst_create $block $tie_master ${prefix}_$index]
        set net  [odb::dbNet_create $block ${prefix}_net_$index]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "share_ties: ${prefix}_$index or ${prefix}_net_$index is already in the design"
        }
        $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm $pin] connect $net
        foreach iterm $members {
            $iterm connect $net
            lassign [$iterm getAvgXY] found load_x load_y
            set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
        }
        set largest [expr {max($largest, [llength $members])}]
        dict incr after $master
        incr index
    }
}
global_connect

puts [format "share_ties: after, %d sg13g2_tiehi and %d sg13g2_tielo, largest fanout %d" \
    [dict get $after sg13g2_tiehi] [dict get $after sg13g2_tielo] $largest]
puts [format "share_ties: farthest load %.1f um from its group centre, radius %.1f um" \
    [expr {$farthest / $dbu}] $tie_radius]
if {$kept} {
    puts "share_ties: $kept tie cells on port nets left as they were"
}
