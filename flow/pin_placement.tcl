# ------------------------------------------------------------------------------
# pin_placement.tcl
# Signal pins on the west edge, clk southmost
# ------------------------------------------------------------------------------

set pin_groups {
    clk
    s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready
    done
    cfg_clk cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_err cfg_rdata[*]
    rst_n cfg_rst_n
    test_mode scan_en scan_in[*] scan_out[*]
}

set pin_names {}
foreach group $pin_groups {
    set members {}
    foreach port [get_ports $group] {
        lappend members [get_name $port]
    }
    if {![llength $members]} {
        error "pin_placement: no port matches $group"
    }
    lappend pin_names {*}[lsort -dictionary $members]
}

set unlisted {}
foreach port [get_ports *] {
    if {[get_name $port] ni $pin_names} {
        lappend unlisted [get_name $port]
    }
}
if {[llength $unlisted]} {
    error "pin_placement: ports without a place: $unlisted"
}

# Pins sit on Metal3 tracks, eight tracks apart, from just above the south
# core edge northwards
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_west   [expr {[[$block getDieArea] xMin] / double($dbu)}]
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pin_pitch  3.36
set pin_y      [expr {ceil(($core_south + 5.0) / 0.42) * 0.42}]

foreach name $pin_names {
    place_pin -pin_name $name -layer Metal3 -location [list $die_west $pin_y] \
        -pin_size {0.60 0.30} -force_to_die_boundary
    set pin_y [expr {$pin_y + $pin_pitch}]
}
