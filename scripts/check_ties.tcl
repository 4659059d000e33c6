# ------------------------------------------------------------------------------
# check_ties.tcl
# Tie cell fanout and distance to the loads
# ------------------------------------------------------------------------------

# Loads are grouped within 30 um of the point where their tie cell is placed.
# Among the delay cells at the pins, legalisation and the repairs after the
# grouping then moved loads or tie cells by up to 51 um (run rc-12, 81 um
# from load to tie cell), so the cap leaves that and some room.
set distance_cap 100.0
set fanout_cap   8

set odb_name [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "6_final.odb"}]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

read_db [file join $::env(RESULTS_DIR) $odb_name]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_ties: applying [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Tie nets
# ==============================================================================

# Distances run from the centre of the tie output pin to the centre of each
# load pin, Manhattan
set tie_pins {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set cells    [dict create sg13g2_tiehi 0 sg13g2_tielo 0]
set fanouts  [dict create]
set loads    0
set largest  0
set farthest {0.0 "" ""}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_pins $master]} {
        continue
    }
    dict incr cells $master
    set name   [$inst getName]
    set output [$inst findITerm [dict get $tie_pins $master]]
    set net    [$output getNet]
    if {$net eq "NULL"} {
        fail "tie cell $name has no net"
        continue
    }
    lassign [$output getAvgXY] found tie_x tie_y
    if {!$found} {
        fail "tie cell $name has no output pin shape"
        continue
    }

    set fanout 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        incr fanout
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            fail "[pin_name $iterm] on tie net [$net getName] has no pin shape"
            continue
        }
        set distance [expr {double(abs($x - $tie_x) + abs($y - $tie_y)) / $dbu}]
        if {$distance > [lindex $farthest 0]} {
            set farthest [list $distance [pin_name $iterm] $name]
        }
        if {$distance > $distance_cap} {
            fail [format "load %s is %.1f um from its tie cell %s, over the cap of %.1f um" \
                [pin_name $iterm] $distance $name $distance_cap]
        }
    }
    foreach bterm [$net getBTerms] {
        incr fanout
        set box      [$bterm getBBox]
        set x        [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y        [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distance [expr {(abs($x - $tie_x) + abs($y - $tie_y)) / $dbu}]
        if {$distance > [lindex $farthest 0]} {
            set farthest [list $distance "port [$bterm getName]" $name]
        }
        if {$distance > $distance_cap} {
            fail [format "port %s is %.1f um from its tie cell %s, over the cap of %.1f um" \
                [$bterm getName] $distance $name $distance_cap]
        }
    }

    dict incr fanouts $fanout
    incr loads $fanout
    set largest [expr {max($largest, $fanout)}]
    if {$fanout < 1 || $fanout > $fanout_cap} {
        fail "tie net [$net getName] of $name has $fanout loads, outside 1 to $fanout_cap"
    }
}

# ==============================================================================
# Result
# ==============================================================================

set cell_count [expr {[dict get $cells sg13g2_tiehi] + [dict get $cells sg13g2_tielo]}]
if {!$cell_count} {
    fail "no tie cell in $odb_name"
}

puts "check_ties: $odb_name"
dict for {master count} $cells {
    puts [format "check_ties: %-14s %6d cells" $master $count]
}
puts [format "check_ties: %-14s %6d pins" loads $loads]
puts [format "check_ties: fanout %s" [join [lmap fanout [lsort -integer [dict keys $fanouts]] \
    {format "%d: %d" $fanout [dict get $fanouts $fanout]}] ", "]]
puts [format "check_ties: largest fanout %d (cap %d)" $largest $fanout_cap]
if {$loads} {
    lassign $farthest distance pin tie
    puts [format "check_ties: largest distance %.1f um (cap %.1f um) from %s to %s" $distance $distance_cap $pin $tie]
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check_ties: FAIL $failure"
    }
    exit 1
}
puts "check_ties: PASS"
