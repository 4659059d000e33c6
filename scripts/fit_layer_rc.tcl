# ------------------------------------------------------------------------------
# fit_layer_rc.tcl
# Estimated wire length and vias by layer per net
# ------------------------------------------------------------------------------

set lengths_dir $::env(LENGTHS_DIR)
set odb_name    [expr {[info exists ::env(LENGTHS_ODB)] ? $::env(LENGTHS_ODB) : "6_final.odb"}]
set sdc_name    [expr {[info exists ::env(LENGTHS_SDC)] ? $::env(LENGTHS_SDC) : "6_final.sdc"}]

proc need_file {path} {
    if {![file readable $path]} {
        error "fit_layer_rc: missing file $path"
    }
    return $path
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db  [need_file [file join $::env(RESULTS_DIR) $odb_name]]
read_sdc [need_file [file join $::env(RESULTS_DIR) $sdc_name]]

if {![grt::have_routes]} {
    error "fit_layer_rc: $odb_name holds no global routes"
}

# ==============================================================================
# Values of the database
# ==============================================================================

# The estimator falls back on these for a layer that no set_layer_rc names
set tech [ord::get_db_tech]
set out  [open [file join $lengths_dir reference.tsv] w]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lassign [est::dblayer_wire_rc [$tech findLayer $name]] ohm_per_m farad_per_m
    puts $out [format "%s\t%.6e\t%.6e" $name [expr {1e-9 * $ohm_per_m}] [expr {1e6 * $farad_per_m}]]
}
foreach name {Via1 Via2 Via3 Via4 TopVia1} {
    puts $out [format "%s\t%.6e\t-" $name [expr {1e-3 * [[$tech findLayer $name] getResistance]}]]
}
puts $out end
close $out

# ==============================================================================
# Estimates with one layer at a time
# ==============================================================================

# The estimates are linear in the layer values. Each run gives one layer
# 1 pF/um and the via below it 1 kOhm, and every other layer and via nothing,
# so a net's capacitance in the written SPEF is its length on that layer in um
# and its resistance is its count of those vias.
set layers {Metal1 - Metal2 Via1 Metal3 Via2 Metal4 Via3 Metal5 Via4 TopMetal1 TopVia1}

# The estimator writes one SPEF per corner, all alike with these values
proc write_estimate {kind stem} {
    set path [file join $::lengths_dir $stem.spef]
    estimate_parasitics -$kind -spef_file $path
    set written [file join $::lengths_dir ${stem}_slow.spef]
    if {![file exists $written]} {
        error "fit_layer_rc: estimate_parasitics wrote no $written"
    }
    foreach corner $::env(CORNERS) {
        if {$corner ne "slow"} {
            file delete [file join $::lengths_dir ${stem}_$corner.spef]
        }
    }
    puts "fit_layer_rc: $kind estimate written to $written"
}

foreach {layer via} $layers {
    foreach {other other_via} $layers {
        set_layer_rc -layer $other -resistance 0 -capacitance 0
        if {$other_via ne "-"} {
            set_layer_rc -via $other_via -resistance 0
        }
    }
    set_layer_rc -layer $layer -resistance 0 -capacitance 1
    if {$via ne "-"} {
        set_layer_rc -via $via -resistance 1
    }
    write_estimate global_routing global_$layer
}

# The second run doubles the clock wire, which tells the clock nets
set_wire_rc -signal -resistance 0 -capacitance 1
set_wire_rc -clock  -resistance 0 -capacitance 1
write_estimate placement placement
set_wire_rc -clock  -resistance 0 -capacitance 2
write_estimate placement placement_clock

# ==============================================================================
# Pin capacitance per net, slow corner
# ==============================================================================

set scene [sta::find_scene slow]
set out   [open [file join $lengths_dir nets.tsv] w]
set count 0
foreach net [get_nets -hierarchical *] {
    puts $out [format "%s\t%.6f" [get_full_name $net] [expr {1e15 * [$net pin_capacitance $scene max]}]]
    incr count
}
puts $out end
close $out
puts "fit_layer_rc: pin capacitance of $count nets written"
