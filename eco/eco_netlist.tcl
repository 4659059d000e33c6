# ------------------------------------------------------------------------------
# eco_netlist.tcl
# ECO netlist change and placement on release 1.1
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

source [file join [file dirname [info script]] eco_common.tcl]

# The global router follows every change from here on, and the routing
# stage continues in this session
global_route -start_incremental

# ==============================================================================
# Release 1.1 cells
# ==============================================================================

set start_cells [dict create]
set start_pins [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set start_pins [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
        }
    }
}

# Registers by their RTL name, without the mapper's suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$.*$} $name "" name
    dict set registers $name $inst
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name in the release 1.1 layout"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# ==============================================================================
# Added logic
# ==============================================================================

# The mapped netlist of the added logic, one instance a statement
set delta_text [read [open $::env(ECO_DELTA_NETLIST)]]
set delta_cells {}
foreach {- master name pins} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $delta_text] {
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
        lappend connections $pin [string trim $net]
    }
    lappend delta_cells [list $master [string trimleft $name \\] $connections]
}
puts "eco: [llength $delta_cells] cells in the added logic"
if {![llength $delta_cells]} {
    error "eco: no cell read from $::env(ECO_DELTA_NETLIST)"
}

# Ports of the added logic on release 1.1 nets. The held write flag of the
# RTL carries the name of its output, memory_write.
set start_inst [register u_control.run_start]
set error_inst [register u_stream_in.stream_error]
set error_copy [nearest_copy [pin_net $error_inst Q] [instance_center [register u_control.error_flag]]]
set value_place [instance_center [register "u_regs.register_value\[0\]"]]
set port_nets [dict create \
    write         [nearest_copy [pin_net [register u_regs.memory_write] Q] $value_place 1] \
    start_command [pin_net $start_inst D] \
    stream_error  $error_copy \
    refused_in    [pin_net [register u_regs.access_error] D]]
for {set bit 0} {$bit < 13} {incr bit} {
    dict set port_nets "address\[$bit\]" [nearest_copy [pin_net [register "u_regs.address\[$bit\]"] Q] $value_place 1]
}
for {set bit 0} {$bit < 12} {incr bit} {
    dict set port_nets "beat_index\[$bit\]" [nearest_copy [pin_net [register "u_stream_in.beat_index\[$bit\]"] Q] $value_place 1]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set port_nets "beat_channel\[$bit\]" [nearest_copy [pin_net [register "u_stream_in.beat_channel\[$bit\]"] Q] $value_place 1]
}
for {set bit 0} {$bit < 15} {incr bit} {
    dict set port_nets "value_in\[$bit\]" [pin_net [register "u_regs.register_value\[$bit\]"] D]
}
puts "eco: stream_error taken from [$error_copy getName], after the hold delay cells of its path to STREAM_ERROR"

# Changed register inputs
set changed_pins [list [list [register u_regs.access_error] D refused_out]]
for {set bit 0} {$bit < 15} {incr bit} {
    lappend changed_pins [list [register "u_regs.register_value\[$bit\]"] D "value_out\[$bit\]"]
}

# Nets made for the added logic
proc delta_net {name} {
    global block port_nets
    if {[dict exists $port_nets $name]} {
        return [dict get $port_nets $name]
    }
    set net_name "eco_[string map {[ _ ] ""} $name]"
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    dict set port_nets $name $net
    return $net
}

# ==============================================================================
# New register, clock gate and gated tree
# ==============================================================================

set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set gate_master [$db findMaster sg13g2_slgcp_1]
set flops {}
for {set bit 0} {$bit < 15} {incr bit} {
    set flop [odb::dbInst_create $block $flop_master "u_regs.error_position\\\[$bit\\\]\$_DFF_PN0_"]
    lappend flops $flop
    set q_net [odb::dbNet_create $block "u_regs.error_position\\\[$bit\\\]"]
    dict set port_nets "error_position\[$bit\]" $q_net
    [$flop findITerm Q] connect $q_net
    [$flop findITerm D] connect [delta_net "position_next\[$bit\]"]
}
set gate [odb::dbInst_create $block $gate_master "u_regs.u_position_gate.u_cell"]
[$gate findITerm GATE] connect [delta_net position_load]

# The added logic's cells
set new_logic {}
foreach cell $delta_cells {
    lassign $cell master_name name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "eco_$name"]
    lappend new_logic $inst
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [delta_net $net_name]
    }
}

# Reconnect the changed register inputs
foreach change $changed_pins {
    lassign $change inst pin port
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [delta_net $port]
    puts "eco: [$inst getName]/$pin now on [[delta_net $port] getName]"
}

# Every port of the added logic must be on a net with a driver and a load
dict for {name net} $port_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "eco: net [$net getName] of $name has $drivers drivers and $loads loads"
    }
}

# ==============================================================================
# Against the synthesis comparison
# ==============================================================================

# The pins that this stage changes or adds must be those whose cones differ
# between release 1.1's and the patched synthesis
set expected {}
foreach line [split [read [open $::env(ECO_DIFFERENCE)]] \n] {
    if {[regexp {^(changed|new) (\S+)$} $line - kind pin]} {
        lappend expected "$kind $pin"
    }
}
set made {}
foreach change $changed_pins {
    lappend made "changed [string map {\\ ""} [[lindex $change 0] getName]]/[lindex $change 1]"
}
foreach flop $flops {
    foreach pin {CLK D RESET_B} {
        lappend made "new [string map {\\ ""} [$flop getName]]/$pin"
    }
}
foreach pin {CLK GATE SCE} {
    lappend made "new [$gate getName]/$pin"
}
if {[lsort $expected] ne [lsort $made]} {
    puts "eco: expected [lsort $expected]"
    puts "eco: made [lsort $made]"
    error "eco: the changed and new pins differ from the synthesis comparison"
}
puts "eco: [llength $made] changed and new pins, as the synthesis comparison lists them"

# ==============================================================================
# Placement targets
# ==============================================================================

# Each new cell goes to the mean place of the cells that it connects,
# the new register next to the read value bits that it feeds
set new_cells [concat $new_logic $flops [list $gate]]
set targets [place_targets $new_cells $start_cells]

# ==============================================================================
# Taps on release 1.1 nets
# ==============================================================================

# A release 1.1 net whose new loads stand far from its driver gets a buffer
# beside the driver for them, so that its own loads see one more input and a
# short stub. Without it the decode's tap loaded u_regs.address[9] with 183 fF
# and took 0.29 ns from the register read path (run r12-2).
set tap_master [$db findMaster sg13g2_buf_4]
set tap_limit [expr {50 * $dbu}]
set taps {}
foreach name [lsort [dict keys $port_nets]] {
    if {![regexp {^(address|write|start_command|stream_error|beat_index|beat_channel)} $name]} {
        continue
    }
    set net [dict get $port_nets $name]
    set loads {}
    set places {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![dict exists $start_cells [[$iterm getInst] getName]]} {
            lappend loads $iterm
            lappend places [dict get $targets [[$iterm getInst] getName]]
        }
    }
    set origin [instance_center [[net_driver $net] getInst]]
    lassign [mean_place $places] x y
    if {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]) <= $tap_limit} {
        continue
    }
    set buffer [odb::dbInst_create $block $tap_master eco_tap_[llength $taps]]
    set output [odb::dbNet_create $block eco_tap_net_[llength $taps]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    dict set targets [$buffer getName] $origin
    lappend taps $buffer
}
puts "eco: [llength $taps] release 1.1 nets tapped through a buffer beside their driver"
set new_cells [concat $new_cells $taps]

# ==============================================================================
# Clock
# ==============================================================================

# The new gate hangs on a leaf of the gate level of the tree, as the gates of
# the read path do, and drives a gated tree of the depth of the decode gate's
set decode_gate [$block findInst u_regs.u_decode_gate.u_cell]
if {$decode_gate eq "NULL"} {
    error "eco: no decode clock gate"
}
set gate_target [dict get $targets [$gate getName]]
set leaf [nearest_clock_leaf [pin_net $decode_gate CLK] $gate_target]
[$gate findITerm CLK] connect $leaf
puts "eco: clock gate on [$leaf getName], now [net_loads $leaf] loads"

set tree [gated_tree [pin_net $decode_gate GCLK]]
puts "eco: model tree [lmap level $tree {lmap inst $level {[$inst getMaster] getName}}]"
set root_master [[lindex $tree 0 0] getMaster]
set leaf_master [[lindex $tree end 0] getMaster]

set gated_net [odb::dbNet_create $block u_regs.position_clock]
$gated_net setSigType CLOCK
[$gate findITerm GCLK] connect $gated_net
set root [odb::dbInst_create $block $root_master clkbuf_eco_position_root]
[$root findITerm A] connect $gated_net
set root_net [odb::dbNet_create $block clknet_eco_position_root]
$root_net setSigType CLOCK
[$root findITerm X] connect $root_net
dict set targets [$root getName] $gate_target

# Flops split into two leaves by their place along the row direction
set sorted [lsort -command [list compare_x $targets] $flops]
set half [expr {([llength $sorted] + 1) / 2}]
set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
set clock_cells [list $root]
foreach group $groups index {0 1} {
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_eco_position_leaf_$index]
    set net [odb::dbNet_create $block clknet_eco_position_leaf_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    foreach flop $group {
        [$flop findITerm CLK] connect $net
    }
    dict set targets [$buffer getName] [mean_place [lmap flop $group {dict get $targets [$flop getName]}]]
    lappend clock_cells $buffer
}

# ==============================================================================
# Reset, scan enable and scan chain
# ==============================================================================

set reset_net [pin_net $start_inst RESET_B]
set scan_net  [pin_net $start_inst SCE]
foreach flop $flops {
    set place [dict get $targets [$flop getName]]
    [$flop findITerm RESET_B] connect [nearest_copy $reset_net $place 1]
    [$flop findITerm SCE] connect [nearest_copy $scan_net $place 1]
}
[$gate findITerm SCE] connect [nearest_copy $scan_net $gate_target 1]

# The new flops go into the chain after the nearest flop of the register
# tree whose successor is on that tree too, so that the shift paths stay
# on one clock branch
set chain_order [stitch_chain $flops $targets $start_cells]
puts "eco: scan chain [join $chain_order { -> }]"

# ==============================================================================
# Fanout and placement
# ==============================================================================

set new_cells [concat $new_cells $clock_cells]
set buffers [split_fanout $new_cells targets]
set removed [place_new_cells [concat $new_cells $buffers] $targets]
check_placement -verbose

# Filler cells that the new cells replace
set report [open $::env(RESULTS_DIR)/eco_1_removed_fillers.txt w]
puts $report [join [lsort $removed] \n]
close $report

orfs_write_db $::env(RESULTS_DIR)/eco_1_netlist.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_1_netlist.sdc

set eco_stage eco_2_route
source [file join [file dirname [info script]] eco_route.tcl]
