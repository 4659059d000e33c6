# ------------------------------------------------------------------------------
# supply_study.tcl
# Static IR drop when fed at chip strap crossings
# ------------------------------------------------------------------------------

set pitches    $::env(SUPPLY_PITCHES)
set output_dir $::env(SUPPLY_DIR)

if {![llength $pitches]} {
    error "supply_study: no strap pitch given"
}
foreach name {SUPPLY_ODB SUPPLY_SPEF SUPPLY_ACTIVITY} {
    if {![file exists $::env($name)]} {
        error "supply_study: $name $::env($name) is missing"
    }
}

# ==============================================================================
# Layout, typical corner and workload activity
# ==============================================================================

foreach library $::env(SUPPLY_LIBS) {
    read_liberty $library
}
read_db $::env(SUPPLY_ODB)
read_sdc $::env(TRK_FUNC_SDC)
read_spef $::env(SUPPLY_SPEF)

# The activity file fills an array in this namespace and sets the pin and
# port activities from it
namespace eval ::so {}
source $::env(SUPPLY_ACTIVITY)

report_power

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# The technology LEF's resistances are not the kit's (Metal1 at 1.37 ohm per
# square), so the maximum sheet and via resistances of the kit's process
# specification are set instead
foreach {layer ohms} {
    Metal1    0.135   Via1     20.0
    Metal2    0.103   Via2     20.0
    Metal3    0.103   Via3     20.0
    Metal4    0.103   Via4     20.0
    Metal5    0.103   TopVia1   4.0
    TopMetal1 0.021   TopVia2   2.2
    TopMetal2 0.0145
} {
    [$tech findLayer $layer] setResistance $ohms
}

set supply_volts 1.2
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# ==============================================================================
# Block supply straps
# ==============================================================================

set top_layer [$tech findLayer TopMetal1]
set straps    [dict create VDD {} VSS {}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $top_layer} {
                dict lappend straps $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set boxes [lsort -integer -index 0 [dict get $straps $net_name]]
    if {[llength $boxes] < 2} {
        error "supply_study: $net_name has [llength $boxes] TopMetal1 straps"
    }
    dict set straps $net_name $boxes

    set first [lindex $boxes 0]
    set last  [lindex $boxes end]
    puts [format "supply_study: %s %d TopMetal1 straps, %.2f um wide, %.2f um pitch, x %.2f to %.2f" \
        $net_name [llength $boxes] \
        [expr {([lindex $first 2] - [lindex $first 0]) / double($dbu)}] \
        [expr {([lindex $boxes 1 0] - [lindex $first 0]) / double($dbu)}] \
        [expr {[lindex $first 0] / double($dbu)}] [expr {[lindex $last 2] / double($dbu)}]]

    set lengths [dict create]
    foreach box $boxes {
        dict incr lengths [format "y %.2f to %.2f" [expr {[lindex $box 1] / double($dbu)}] [expr {[lindex $box 3] / double($dbu)}]]
    }
    dict for {extent count} $lengths {
        puts "supply_study: $net_name $count straps at $extent"
    }
}

# The TopVia2 array of a crossing is a resistance in series with each source
set chip_strap_width 10.0
set via_size         0.90
set via_space        1.06
set via_enclosure    0.50
set strap_width      [expr {([lindex [dict get $straps VDD] 0 2] - [lindex [dict get $straps VDD] 0 0]) / double($dbu)}]
set vias_across      [expr {int(($strap_width - 2 * $via_enclosure + $via_space) / ($via_size + $via_space))}]
set vias_along       [expr {int(($chip_strap_width - 2 * $via_enclosure + $via_space) / ($via_size + $via_space))}]
set via_count        [expr {$vias_across * $vias_along}]
if {$via_count < 1} {
    error "supply_study: no TopVia2 fits a crossing"
}
set crossing_ohms    [expr {[[$tech findLayer TopVia2] getResistance] / $via_count}]
set_pdnsim_source_settings -external_resistance $crossing_ohms
puts [format "supply_study: crossing of %.1f um by %.2f um, %d TopVia2, %.3f ohm" \
    $chip_strap_width $strap_width $via_count $crossing_ohms]

# ==============================================================================
# Sources at the crossings
# ==============================================================================

# The net's pins are replaced by one pin whose shapes are the crossings. The
# straps stay as special wires, so no metal is lost. Chip straps run at the
# pitch about the middle of the block's straps, or half a pitch off it.
proc feed_at_crossings {net_name pitch offset} {
    set net  [$::block findNet $net_name]
    set term [lindex [$net getBTerms] 0]
    if {$term eq ""} {
        error "supply_study: $net_name has no port"
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
    set pin [odb::dbBPin_create $term]

    set pitch_dbu [expr {round($pitch * $::dbu)}]
    set half_band [expr {round($::chip_strap_width * $::dbu / 2.0)}]
    set min_band  [expr {round(($::via_size + 2 * $::via_enclosure) * $::dbu)}]
    set south     [tcl::mathfunc::min {*}[lmap box [dict get $::straps $net_name] {lindex $box 1}]]
    set north     [tcl::mathfunc::max {*}[lmap box [dict get $::straps $net_name] {lindex $box 3}]]
    set count     [expr {int(ceil(double($north - $south) / $pitch_dbu))}]
    set first     [expr {($south + $north) / 2 - ($count - 1) * $pitch_dbu / 2 + round($offset * $pitch_dbu)}]
    set first     [expr {$first - $pitch_dbu * int(ceil(double($first - $south) / $pitch_dbu))}]

    set crossings 0
    foreach box [dict get $::straps $net_name] {
        lassign $box x1 y1 x2 y2
        for {set center $first} {$center - $half_band < $y2} {incr center $pitch_dbu} {
            set bottom [expr {max($center - $half_band, $y1)}]
            set top    [expr {min($center + $half_band, $y2)}]
            if {$top - $bottom >= $min_band} {
                odb::dbBox_create $pin $::top_layer $x1 $bottom $x2 $top
                incr crossings
            }
        }
    }
    if {!$crossings} {
        error "supply_study: no crossing on $net_name at $pitch um"
    }
    $pin setPlacementStatus FIRM
    return $crossings
}

# Worst drop over the supply pins of cells that draw current, with the
# instance and its place
set spacers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set spacers [$inst getName] 1
    }
}

proc worst_drop {net_name voltage_file} {
    set stream [open $voltage_file]
    set header [gets $stream]
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        close $stream
        error "supply_study: unexpected header in $voltage_file: $header"
    }
    set worst {}
    set count 0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        if {![string is double -strict $volts]} {
            close $stream
            error "supply_study: unparsed line in $voltage_file: $line"
        }
        if {[dict exists $::spacers $instance]} {
            continue
        }
        set drop [expr {$net_name eq "VDD" ? $::supply_volts - $volts : $volts}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $instance $x $y]
        }
        incr count
    }
    close $stream
    if {!$count} {
        error "supply_study: $voltage_file holds no supply pin of a cell"
    }
    return $worst
}

# ==============================================================================
# Drop per pitch
# ==============================================================================

set results {}
foreach pitch $pitches {
    foreach offset {0.0 0.5} {
        foreach net_name {VDD VSS} {
            set crossings [feed_at_crossings $net_name $pitch $offset]
            set stem      [file join $output_dir [format "%s_%s_%s" $net_name $pitch [expr {$offset ? "shifted" : "centred"}]]]
            analyze_power_grid -net $net_name -source_type FULL -voltage_file $stem.voltage.csv
            lassign [worst_drop $net_name $stem.voltage.csv] drop instance x y
            lappend results [list $pitch $offset $net_name $crossings $drop $instance $x $y]
        }
    }
}

set report [open [file join $output_dir supply_study.rpt] w]
foreach stream [list stdout $report] {
    puts $stream [format "%-9s %-9s %-4s %9s %9s %7s  %s" "pitch um" alignment net crossings "drop mV" "drop %" "worst at"]
    foreach result $results {
        lassign $result pitch offset net_name crossings drop instance x y
        puts $stream [format "%-9s %-9s %-4s %9d %9.3f %7.3f  %s (%.1f, %.1f)" \
            $pitch [expr {$offset ? "shifted" : "centred"}] $net_name $crossings \
            [expr {$drop * 1000.0}] [expr {$drop / $supply_volts * 100.0}] $instance $x $y]
    }
}
close $report
puts "supply_study: report in [file join $output_dir supply_study.rpt]"
