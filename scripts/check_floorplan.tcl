# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Holds the placed trk block to its floorplan
# ------------------------------------------------------------------------------

set utilization_target    0.53
set utilization_tolerance 0.005
set aspect_target         1.3
set aspect_tolerance      0.001
set sram_master           RM_IHPSG13_1P_512x32_c2_bm_bist
set chain_count           8

set failures {}
set notes    {}

proc fail {message} {
    lappend ::failures $message
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc covered {x1 y1 x2 y2} {
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            return 1
        }
    }
    return 0
}

# ==============================================================================
# Databases
# ==============================================================================

set placed_file [file join $::env(RESULTS_DIR) [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "3_3_place_gp.odb"}]]
set synth_file  [file join $::env(RESULTS_DIR) 1_synth.odb]

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_block [[$synth_db getChip] getBlock]

read_db $placed_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A test case edits this in-memory copy before it is judged
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_floorplan: applying [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ==============================================================================
# Outline
# ==============================================================================

# Starting utilization counts the synthesized cells and macros without the
# ABC buffers, which the floorplan removes
set synthesized_area 0.0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set core_width  [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set utilization [expr {$synthesized_area / ($core_width * $core_height)}]

# The die is the outline in the abstract, so it holds the aspect ratio
set die_width  [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set aspect     [expr {$die_width / $die_height}]

if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "starting utilization %.2f%%, not %.1f%% +- %.1f" \
        [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
}
if {abs($aspect / $aspect_target - 1) > $aspect_tolerance} {
    fail [format "die aspect ratio %.4f, not %.1f within %.1f%%" $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
}

# ==============================================================================
# Macros
# ==============================================================================

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        if {[regexp {(?:^|[./])(u_(?:sample_mem_[0-3]|spectrum_mem_[ab]))[./]} [$inst getName] -> wrapper]} {
            dict set macros $wrapper $inst
        } else {
            fail "SRAM [$inst getName] sits in no known memory wrapper"
        }
    }
}

set row_plan {
    north R0 {u_spectrum_mem_a u_spectrum_mem_b u_sample_mem_3}
    south MX {u_sample_mem_0 u_sample_mem_1 u_sample_mem_2}
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_sites   [[lindex [$block getRows] 0] getSite]

foreach {side orientation names} $row_plan {
    set previous ""
    set row_west [$core xMax]
    foreach name $names {
        if {![dict exists $macros $name]} {
            fail "no SRAM in $name"
            set previous ""
            continue
        }
        set inst [dict get $macros $name]
        set box  [$inst getBBox]
        set here [expr {([$box yMin] + [$box yMax]) / 2 > $core_middle ? "north" : "south"}]

        if {$here ne $side} {
            fail "$name is in the $here row, not the $side row"
        }
        if {[$inst getOrient] ne $orientation} {
            fail "$name is oriented [$inst getOrient], not $orientation"
        }
        if {![$inst isPlaced]} {
            fail "$name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fail "$name reaches outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$row_sites getWidth] || ([$box yMin] - [$core yMin]) % [$row_sites getHeight]} {
            fail "$name is off the placement grid"
        }

        # The gap to the western neighbour must be a hard keep-out
        if {$previous ne ""} {
            set west [$previous getBBox]
            if {[$west xMax] >= [$box xMin]} {
                fail "$previous_name and $name overlap or are out of order"
            } elseif {![covered [$west xMax] [$box yMin] [$box xMin] [$box yMax]]} {
                fail "the gap between $previous_name and $name has no placement blockage"
            }
        }
        set previous      $inst
        set previous_name $name
        set row_west [expr {min($row_west, [$box xMin])}]
    }
    if {$previous eq ""} {
        continue
    }
    set east [$previous getBBox]
    if {[$east xMax] != [$core xMax]} {
        fail "the $side row is not flush with the east core edge"
    }

    # The sliver between the north row and the core edge is a keep-out too
    if {$side eq "north" && [$east yMax] < [$core yMax] && ![covered $row_west [$east yMax] [$core xMax] [$core yMax]]} {
        fail "the sliver above the north row has no placement blockage"
    }
}

# ==============================================================================
# Pins
# ==============================================================================

set lowest ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]

    # Supply pins are the TopMetal1 straps
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {![llength $pins]} {
            fail "supply $name has no pins"
        }
        foreach bpin $pins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fail "supply $name has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }

    if {![llength $pins]} {
        fail "pin $name is not placed"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] != [$die xMin]} {
                fail "pin $name is not on the west edge"
            }
            if {$lowest eq "" || [$box yMin] < $lowest_y} {
                set lowest   $name
                set lowest_y [$box yMin]
            }
        }
    }
}
if {$lowest ne "clk"} {
    fail "the south-most pin is $lowest, not clk"
}

# ==============================================================================
# Scan
# ==============================================================================

set plain_flops 0
set scan_flops  0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master_name]} {
        incr plain_flops
    } elseif {[string match sg13g2_sdf* $master_name]} {
        incr scan_flops
    }
}
if {$plain_flops} {
    fail "$plain_flops flops have no scan twin"
}
if {!$scan_flops} {
    fail "the design has no scan flops"
}

# A chain counts once its scan input reaches the scan data pin of a flop
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [set net [$bterm getNet]] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            incr chains
            break
        }
    }
}
if {$chains == 0} {
    lappend notes "scan chains are not stitched yet"
} elseif {$chains != $chain_count} {
    fail "$chains scan chains, not $chain_count"
}

# ==============================================================================
# Layers
# ==============================================================================

if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "TopMetal1"} {
    fail "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to TopMetal1"
}

set grid_shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            incr grid_shapes
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$sbox getTechLayer] getName]
            }
            if {$layer eq "TopMetal2"} {
                fail "the [$net getName] grid has a shape on TopMetal2"
            }
        }
    }
}
if {!$grid_shapes} {
    fail "the design has no power grid"
}

# ==============================================================================
# Verdict
# ==============================================================================

puts [format "check_floorplan: starting utilization %.2f%%, core %.2f x %.2f um" \
    [expr {100 * $utilization}] $core_width $core_height]
puts [format "check_floorplan: die %.2f x %.2f um, aspect %.4f" $die_width $die_height $aspect]
puts "check_floorplan: $scan_flops scan flops, $chains chains"
foreach note $notes {
    puts "check_floorplan: note: $note"
}
if {[llength $failures]} {
    foreach failure [lsort -unique $failures] {
        puts "check_floorplan: FAIL $failure"
    }
    exit 1
}
puts "check_floorplan: PASS"
