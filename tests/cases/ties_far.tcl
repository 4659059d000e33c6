# ------------------------------------------------------------------------------
# ties_far.tcl
# Bad layout with one tie load moved away
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The first standard cell load within 10 um of its tie cell is moved 200 um
# towards the core centre, so it is out of range whatever the layout
set moved ""
foreach inst [$block getInsts] {
    if {$moved ne "" || ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst getFirstOutput]
    if {[$output getNet] eq "NULL"} {
        continue
    }
    lassign [$output getAvgXY] found tie_x tie_y
    foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {$iterm eq $output || [[$load getMaster] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $tie_x) + abs($y - $tie_y) > 10 * $dbu} {
            continue
        }
        set step [expr {($x < ([$core xMin] + [$core xMax]) / 2 ? 200 : -200) * $dbu}]
        lassign [$load getLocation] x y
        $load setLocation [expr {$x + $step}] $y
        set moved [$load getName]/[[$iterm getMTerm] getName]
        puts "ties_far: moved $moved by 200 um, tie cell [$inst getName]"
        break
    }
}
if {$moved eq ""} {
    error "ties_far: no load within 10 um of its tie cell"
}
