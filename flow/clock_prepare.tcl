# ------------------------------------------------------------------------------
# clock_prepare.tcl
# Clock network set up for the tree builder
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would put the macros on a shallow tree of their own and
# clock them about 2 ns before their registers. Their pins are left open here
# and hung on the register tree by clock_finish.tcl.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "clock_prepare: [$inst getName] has no connected A_CLK"
    }
    $clock_pin disconnect
    puts "clock_prepare: [$inst getName]/A_CLK taken off the tree"
}

# Clock gates copied by region, each copy with a tree of its own
# A gate whose flops spread over the core gets a copy for each region of at
# most 32 flops and 250 um (width plus height), placed at its flops' centre,
# so that every gated tree is one or two buffers deep. Groups of eight flops
# or fewer are not split, since a copy with one or two flops would drive them
# without a buffer and clock them early.
proc split_sinks {sinks count_limit span} {
    set count [llength $sinks]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 8 || ($count <= $count_limit && $width + $height <= $span)} {
        return [list $sinks]
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set first  [expr {$count / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $count_limit $span] \
                   [split_sinks [lrange $sorted $first end] $count_limit $span]]
}

# Net ahead of any repeaters, so that the copies' enables get a buffer tree
# of their own rather than a chain below one leaf of the scan_en tree
proc unbuffered_net {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
        if {![get_property $cell is_buffer]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

proc place_beside {inst sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    $inst setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
    $inst setPlacementStatus PLACED
}

set gates [lmap cell [get_cells -hierarchical -filter "is_clock_gate == 1"] {sta::sta_to_db_inst $cell}]
if {![llength $gates]} {
    error "clock_prepare: no clock gates found"
}
set gate_nets {}
set copies    0
foreach gate $gates {
    set master  [$gate getMaster]
    set out_pin [$gate getFirstOutput]
    set out_net [$out_pin getNet]
    set sinks {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {![llength $sinks]} {
        continue
    }
    set groups [split_sinks $sinks 32 [expr {250 * $dbu}]]
    place_beside $gate [lindex $groups 0]
    set base_name clock_gate_net[llength $gate_nets]
    $out_net rename $base_name
    lappend gate_nets $base_name

    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block $master [$gate getName]_copy$index]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [unbuffered_net [$iterm getNet]]
            }
        }
        set net [odb::dbNet_create $block ${base_name}_copy$index]
        $net setSigType CLOCK
        [$copy findITerm [[$out_pin getMTerm] getName]] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_beside $copy $group
        lappend gate_nets ${base_name}_copy$index
        incr copies
    }
}
global_connect
set ::env(CTS_ARGS) [string map [list "cfg_domain_clk\}" "cfg_domain_clk $gate_nets\}"] $::env(CTS_ARGS)]
puts "clock_prepare: [llength $gates] clock gates, $copies copies added, [llength $gate_nets] gated nets get trees"

# Root buffer beside the clk pin, and the trunk
# The trunk runs north along the west strip to the middle of the band, then
# east along the band towards the centre of the clock sinks, with a repeater
# every 400 um. The tree builder hangs its H-tree below the last repeater and
# moves that repeater to the tree's centre. Cells and nets take different
# names, since a SPEF reader takes a net node such as clock_trunk1:36 for a
# pin of an instance of the same name.
set clock_port [$block findBTerm clk]
set pin_box    [[lindex [$clock_port getBPins] 0] getBBox]
set core       [$block getCoreArea]
set root_x [expr {double([$core xMin]) / $dbu + 2.0}]
set root_y [expr {double([$pin_box yMin]) / $dbu}]

set sink_x     0.0
set sink_count 0
foreach iterm [[$clock_port getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    set sink_x [expr {$sink_x + $x}]
    incr sink_count
}
set centre_x [expr {$sink_x / $sink_count / $dbu}]

set south_top    [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set band_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]

set north_leg [expr {$band_y - $root_y}]
set length    [expr {$north_leg + $centre_x - $root_x}]
set waypoints {}
for {set distance 0.0} {$distance < $length} {set distance [expr {$distance + 400.0}]} {
    if {$distance <= $north_leg} {
        lappend waypoints [list $root_x [expr {$root_y + $distance}]]
    } else {
        lappend waypoints [list [expr {$root_x + $distance - $north_leg}] $band_y]
    }
}
if {$length - $distance + 400.0 < 200.0} {
    set waypoints [lrange $waypoints 0 end-1]
}
lappend waypoints [list $centre_x $band_y]

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_net     [$clock_port getNet]
set sinks         [$clock_net getITerms]
set index 0
foreach point $waypoints {
    set name   [expr {$index ? "clock_repeater$index" : "clock_root"}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    lassign $point x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $clock_net
    set clock_net [odb::dbNet_create $block clock_trunk_net$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm X] connect $clock_net
    incr index
}
$clock_net rename clock_tree
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $clock_net
}
global_connect

# Stream registers at their pins
# The first registers of the stream inputs are moved to the pins when they
# stand far from them, as the floorplan plans, so that the input paths and
# their hold delay cells stay short. They stay on the tree.
set nets {}
foreach bterm [$block getBTerms] {
    if {[string match {s_axis_t[dvl]*} [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        lappend nets [$bterm getNet]
    }
}
set port_registers {}
set seen [dict create]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
            continue
        }
        dict set seen $inst 1
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            if {[$clock_pin getNet] eq $clock_net} {
                lappend port_registers $inst
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
if {![llength $port_registers]} {
    error "clock_prepare: no free-running register behind the stream inputs"
}

set valid_box [[lindex [[$block findBTerm s_axis_tvalid] getBPins] 0] getBBox]
set pin_x     [expr {[$core xMin] + 40 * $dbu}]
set pin_y     [$valid_box yMin]
set moved 0
foreach inst $port_registers {
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > 250 * $dbu} {
        $inst setLocation [expr {$pin_x + ($moved % 6) * 8 * $dbu}] [expr {$pin_y + ($moved / 6) * 4 * $dbu}]
        incr moved
    }
}
puts "clock_prepare: [llength $port_registers] stream registers on the tree, $moved moved to the pins"

# Legal places for the new cells
# The tree builder files its sinks by location and drops one of two sinks on
# the same spot, which left two gate copies without a clock.
detailed_placement
puts [format "clock_prepare: root buffer at (%.1f, %.1f), %d trunk repeaters to (%.1f, %.1f)" \
    $root_x $root_y [expr {$index - 1}] $centre_x $band_y]
