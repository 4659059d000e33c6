# ------------------------------------------------------------------------------
# macro_placement.tcl
# Two SRAM rows flush with the east core edge
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# SRAMs by wrapper instance
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
        continue
    }
    if {![regexp {(?:^|[./])(u_(?:sample_mem_[0-3]|spectrum_mem_[ab]))[./]} [$inst getName] -> wrapper]} {
        error "macro_placement: [$inst getName] sits in no known memory wrapper"
    }
    if {[dict exists $macros $wrapper]} {
        error "macro_placement: two SRAMs in $wrapper"
    }
    dict set macros $wrapper $inst
}
if {[dict size $macros] != 6} {
    error "macro_placement: found [dict size $macros] SRAMs, expected 6"
}

set macro_width  [[[dict get $macros u_sample_mem_0] getMaster] getWidth]
set macro_height [[[dict get $macros u_sample_mem_0] getMaster] getHeight]

# Gaps of 21 sites keep every macro on the site grid
set gap [expr {21 * $site_width}]

# The north row faces its pins south, and the mirrored south row north
set north_y [expr {[$core yMin] + (([$core yMax] - [$core yMin] - $macro_height) / $row_height) * $row_height}]
set south_y [$core yMin]
set rows [list \
    [list $north_y R0 {u_spectrum_mem_a u_spectrum_mem_b u_sample_mem_3}] \
    [list $south_y MX {u_sample_mem_0 u_sample_mem_1 u_sample_mem_2}]]

foreach placement $rows {
    lassign $placement y orientation names
    set x [expr {[$core xMax] - $macro_width}]
    foreach name [lreverse $names] {
        set inst [dict get $macros $name]
        place_macro -macro_name [$inst getName] -orientation $orientation -exact \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        # FIRM keeps the macro placer that ORFS runs after this hook away
        $inst setPlacementStatus FIRM
        set x [expr {$x - $gap - $macro_width}]
    }
}

# Placement blockages over the gaps between macros and over the sliver that
# the north row leaves below the core edge
foreach placement $rows {
    lassign $placement y orientation names
    set west [expr {[$core xMax] - 3 * $macro_width - 2 * $gap}]
    set top  [expr {$y + $macro_height}]
    foreach i {1 2} {
        set gap_west [expr {$west + $i * $macro_width + ($i - 1) * $gap}]
        odb::dbBlockage_create $block $gap_west $y [expr {$gap_west + $gap}] $top
    }
    if {$y == $north_y && $top < [$core yMax]} {
        odb::dbBlockage_create $block $west $top [$core xMax] [$core yMax]
    }
}
