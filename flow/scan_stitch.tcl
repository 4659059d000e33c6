# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Eight scan chains stitched by placement
# ------------------------------------------------------------------------------

set db          [ord::get_db]
set block       [ord::get_db_block]
set chain_count 8

# Flop locations

# The pins are placed with the floorplan, so the flow skips its placement
# without pins and no cell has a location yet. A wire-length placement gives
# the flops one here, and global placement starts again from the core centre.
global_placement -density $::env(PLACE_DENSITY)

# ==============================================================================
# Scan flops
# ==============================================================================

# Configuration domain clocks
set mux_output    [[[$block findInst u_cfg_clock_mux.u_cell] findITerm X] getNet]
set config_clocks [list $mux_output]
foreach load [$mux_output getITerms] {
    if {[[[$load getInst] getMaster] findMTerm SCD] ne "NULL"} {
        continue
    }
    foreach iterm [[$load getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend config_clocks [$iterm getNet]
        }
    }
}

# Scan flops by domain
set config_flops {}
set clk_flops    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[[$inst findITerm CLK] getNet] in $config_clocks} {
        lappend config_flops [list $x $y $inst]
    } else {
        lappend clk_flops [list $x $y $inst]
    }
}

# Synchronizer first stages
set synchronizer_inputs {}
foreach inst [$block getInsts] {
    if {[string match *_sync.first_stage* [$inst getName]]} {
        lappend synchronizer_inputs $inst
    }
}
if {![llength $synchronizer_inputs]} {
    error "scan_stitch: no synchronizer first stage found by name"
}

# ==============================================================================
# Regions and walks
# ==============================================================================

# Bounding box of a group
proc bounds {flops} {
    set xs [lsort -integer [lmap flop $flops {lindex $flop 0}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Equal halves across the longer side, until there is one part per chain
proc bisect {flops parts} {
    if {$parts == 1} {
        return [list $flops]
    }
    lassign [bounds $flops] x_min y_min x_max y_max
    set axis   [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}]
    set sorted [lsort -integer -index $axis $flops]
    set half   [expr {[llength $sorted] / 2}]
    return [concat \
        [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
        [bisect [lrange $sorted $half end] [expr {$parts / 2}]]]
}

# Serpentine through horizontal bands, alternately eastwards and westwards
proc serpentine {flops} {
    if {![llength $flops]} {
        return {}
    }
    lassign [bounds $flops] x_min y_min x_max y_max
    set width  [expr {max($x_max - $x_min, 1)}]
    set height [expr {max($y_max - $y_min, 1)}]

    # With about three times the mean spacing between bands, the east-west
    # hops and the north-south hops cost about the same. An even count ends
    # the walk on the side where it began.
    set bands [expr {max(1, round(sqrt([llength $flops] * $height / (3.0 * $width))))}]
    if {$bands > 1 && $bands % 2} {
        incr bands
    }
    set band_height [expr {double($height + 1) / $bands}]

    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set band [expr {int(($y - $y_min) / $band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# ==============================================================================
# Chain order
# ==============================================================================

set chains {}
foreach region [bisect [concat $config_flops $clk_flops] $chain_count] {
    set config_part {}
    set clk_part    {}
    foreach flop $region {
        if {$flop in $config_flops} {
            lappend config_part $flop
        } else {
            lappend clk_part $flop
        }
    }

    # In shift the configuration flops take clk through the clock mux on a
    # branch of their own, and the flow, which sees cfg_clk there, repairs no
    # hold into them. They close their chain behind a lockup latch, so that
    # neither scan_in nor a clk flop feeds them directly.
    set chain [concat [serpentine $clk_part] [serpentine $config_part]]

    # A synchronizer's first stage must not drive the scan output, so the
    # nearest other flop takes the end of the chain
    set last [expr {[llength $chain] - 1}]
    while {[lindex $chain $last] in $synchronizer_inputs} {
        incr last -1
    }
    lappend chains [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

# ==============================================================================
# Stitching
# ==============================================================================

# Scan enable and new cells
set scan_enable  [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]

for {set i 0} {$i < $chain_count} {incr i} {
    set chain       [lindex $chains $i]
    set scan_input  [[$block findBTerm "scan_in\[$i\]"] getNet]
    set scan_output [[$block findBTerm "scan_out\[$i\]"] getNet]

    # Scan output gate

    # scan_out is scan_in ANDed with test_mode, which synthesis builds from a
    # NAND and an inverter, so the gate that reads scan_in is followed forward
    # to the port
    set gate_pins [$scan_input getITerms]
    if {[llength $gate_pins] != 1} {
        error "scan_stitch: scan_in\[$i\] has [llength $gate_pins] loads, not the one scan output gate"
    }
    set gate_pin [lindex $gate_pins 0]
    set inst     [$gate_pin getInst]
    for {set depth 0} {$depth < 4} {incr depth} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq $scan_output || [llength [$net getITerms]] != 2} {
            break
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set inst [$iterm getInst]
            }
        }
    }
    if {$net ne $scan_output} {
        error "scan_stitch: the gate that reads scan_in\[$i\] does not lead to scan_out\[$i\]"
    }
    $gate_pin disconnect

    # Flops from scan_in to the gate
    set previous       $scan_input
    set previous_clock ""
    set latches        0
    foreach inst $chain {
        set clock [[$inst findITerm CLK] getNet]

        # Lockup latch

        # The latch is open while the launching flop's clock is low, so the
        # next flop sees new data half a period late, whatever the skew
        # between the two branches
        if {$previous_clock ne "" && ($clock in $config_clocks) != ($previous_clock in $config_clocks)} {
            set name  "scan_lockup_${i}_$latches"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
            set high  [odb::dbNet_create $block "${name}_reset_b"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous
            incr latches
        }

        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            error "scan_stitch: [$inst getName] has no net on Q"
        }
        set previous_clock $clock
    }
    $gate_pin connect $previous

    puts "scan_stitch: chain $i of [llength $chain] flops, lockup latches $latches"
}
