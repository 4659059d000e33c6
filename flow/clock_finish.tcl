# ------------------------------------------------------------------------------
# clock_finish.tcl
# SRAM clocks, SRAM hold cells and repair after the tree
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Every flop and clock gate still on a clock net, the SRAMs being open here
set open_pins {}
foreach cell [concat [all_registers -edge_triggered] [get_cells -hierarchical -filter "is_clock_gate == 1"]] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
            lappend open_pins [get_full_name $pin]
        }
    }
}
if {[llength $open_pins]} {
    error "clock_finish: [llength $open_pins] clock pins left open by the tree builder: [lrange $open_pins 0 9]"
}

# Registers that drive each macro input, seen through repeaters, as
# {macro pin, register} pairs
proc macro_input_registers {macro} {
    set pairs {}
    foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
        if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
            continue
        }
        set load $pin
        while {[set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]] ne ""} {
            set cell [get_cells -of_objects $driver]
            if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
                lappend pairs [list $pin $cell]
                break
            }
            if {![get_property $cell is_buffer]} {
                break
            }
            set load [get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    return $pairs
}

# SRAM clock pins on the register tree
# Each macro joins the leaf net that clocks most of its input registers, so
# it is clocked with them. A full leaf gets a buffer of the leaf's own cell
# beside the macro pin, fed from the leaf's parent net.
foreach macro $macros {
    set votes [dict create]
    foreach pair [macro_input_registers $macro] {
        set clock_pin [get_pins -of_objects [lindex $pair 1] -filter "is_register_clock == 1"]
        dict incr votes [get_full_name [get_nets -of_objects $clock_pin]]
    }
    if {![dict size $votes]} {
        error "clock_finish: no register drives [$macro getName]"
    }
    set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set leaf [$block findNet $leaf_name]
    set clock_pin [$macro findITerm A_CLK]

    set sinks 0
    foreach iterm [$leaf getITerms] {
        incr sinks [$iterm isInputSignal]
    }
    if {$sinks < 8} {
        $clock_pin connect $leaf
        puts "clock_finish: [$macro getName]/A_CLK on leaf net $leaf_name"
        continue
    }

    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set input_pin   [$leaf_buffer findITerm A]
    set parent      [$input_pin getNet]
    if {[llength [$parent getITerms]] > 8} {
        error "clock_finish: leaf net $leaf_name and its parent [$parent getName] are both full"
    }
    set name   [string map {. _} [$macro getName]]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_clock_buffer]
    set net    [odb::dbNet_create $block ${name}_clock_net]
    $net setSigType CLOCK
    [$buffer findITerm [[$input_pin getMTerm] getName]] connect $parent
    [$buffer getFirstOutput] connect $net
    $clock_pin connect $net
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock_finish: [$macro getName]/A_CLK on a buffer of its own from [$parent getName]"
}
global_connect

# Leaf buffers sized by load
# The tree builder gives every leaf the same buffer. Each buffer that drives
# only flops takes the smallest size that keeps the slew at its flops within
# 0.2 ns at the slow corner. The inner buffers keep the builder's size, since
# smaller ones below the gates left a stitcher path 0.24 ns short of setup.
set sizes [lmap name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {[ord::get_db] findMaster $name}]
set sized {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set flops 0
    set others 0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        } else {
            incr others
        }
    }
    if {$flops && !$others} {
        lappend sized $inst
        $inst swapMaster [lindex $sizes 0]
    }
}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set upsized 0
    foreach inst $sized {
        set slew 0.0
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            }
        }
        set size [lsearch $sizes [$inst getMaster]]
        if {$slew > 0.2 && $size < 2} {
            $inst swapMaster [lindex $sizes [expr {$size + 1}]]
            incr upsized
        }
    }
    puts "clock_finish: [llength $sized] clock buffers sized, $upsized upsized in round $round"
    if {!$upsized} {
        break
    }
}

# Register tree behind the gated trees
# A gated flop is clocked through its gate and the gate's tree, so the
# register tree, which holds the free-running flops and the SRAMs, starts
# behind delay buffers until the mean arrivals of the two groups agree.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[$driver getInst] getMaster]
        if {[string match sg13g2_slgcp* [$master getName]]} {
            return gate
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return other
        }
        set net [$input getNet]
    }
    return root
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set gated_pins {}
set free_pins  {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    switch [clock_source $inst] {
        gate { lappend gated_pins $pin }
        root { lappend free_pins $pin }
    }
}
set register_root [$block findNet clock_tree_regs]
if {$register_root eq "NULL" || ![llength $gated_pins] || ![llength $free_pins]} {
    error "clock_finish: no register tree or no gated flops to balance"
}
set root_buffer [[$register_root getFirstOutput] getInst]
for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set lag [expr {[mean_arrival $gated_pins] - [mean_arrival $free_pins]}]
    puts [format "clock_finish: gated flops %.3f ns behind the register tree" $lag]
    if {$lag < 0.07} {
        break
    }
    insert_buffer -load_pins [get_pins [$root_buffer getName]/A] -buffer_cell sg13g2_buf_8 \
        -buffer_name clock_balance -net_name clock_balance_net
}

# Hold cells on the SRAM inputs
# The macro inputs need up to 1 ns of hold at the slow corner (A_ADDR 0.97 ns)
# behind registers on the same leaf, so each input that a wrapper register
# drives gets a delay cell beside its pin. The parasitics are estimated first,
# since the buffers above were made in the database alone.
estimate_parasitics -placement
set hold_cells 0
foreach macro $macros {
    foreach pair [macro_input_registers $macro] {
        set pin [lindex $pair 0]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name sram_hold \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr hold_cells
    }
}
puts "clock_finish: $hold_cells SRAM hold cells"
detailed_placement

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(TRK_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay cells in front of every endpoint short of hold, one round at a time
proc mend_hold {args} {
    for {set round 1} {1} {incr round} {
        set pins {}
        foreach path_end [find_timing_paths {*}$args -path_delay min -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
            lappend pins [$path_end pin]
        }
        puts "clock_finish: hold round $round, [llength $pins] endpoints short"
        if {![llength $pins]} {
            return
        }
        if {$round > 8} {
            puts "clock_finish: WARNING [llength $pins] endpoints still short of hold after 8 rounds"
            return
        }
        foreach pin $pins {
            insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name hold_mend
        }
    }
}

# Repair at both corners
# The inputs have a minimum delay of 0, so their paths must cover the whole
# insertion delay of their clock at the slow corner. repair_timing stalls on
# the data inputs (RSZ-0064) and then runs on for a long time, so they get
# their delay cells first. scan_en is left to repair_timing, which shares a
# few buffers on its tree where a cell at each of its 800 short endpoints
# would be needed here. Any endpoint that it leaves short is mended after it.
repair_design_helper
repair_timing_helper -setup

# Power recovery
# Cells with slack to spare are sized down, which takes some paths below the
# setup margin, and the setup repair then restores the margin on those alone.
repair_timing -recover_power 100
estimate_parasitics -placement
repair_timing_helper -setup

set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
        lappend data_inputs $port
    }
}
mend_hold -from $data_inputs
repair_timing_helper -hold
mend_hold

# Shift mode hold at the inputs
# In shift mode every input is timed against clk, which reaches the
# configuration domain through the clock mux about 2.5 ns after its pin at the
# slow corner. The flow's SDC is functional, so the shift SDC is read over it
# for this mending alone. The arcs, exceptions and clk port delays that the
# two would leave behind are then removed, and the flow's SDC is read again.
set test_muxes {}
set nets [list [[$block findBTerm test_mode] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "S"} {
            lappend test_muxes [get_cells [$inst getName]]
        } elseif {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
            lappend nets [[$inst getFirstOutput] getNet]
        }
    }
}
if {![llength $test_muxes]} {
    error "clock_finish: test_mode selects no mux"
}

read_sdc $::env(TRK_SHIFT_SDC)
unset_disable_timing -from A1 -to X $test_muxes
unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_propagated_clock [all_clocks]
mend_hold -from [all_inputs -no_clocks]

# In shift mode the register port's registers take clk through the mux after
# the tree, so paths between them and the clk domain are mended here too
mend_hold

unset_input_delay -clock [get_clocks clk] [all_inputs]
unset_output_delay -clock [get_clocks clk] [all_outputs]
unset_disable_timing -from A0 -to X $test_muxes
read_sdc $::env(TRK_CTS_SDC)
set_propagated_clock [all_clocks]

# Tie cells shared again
# The delay cells above push neighbours aside by up to 130 um, so the tie
# cells are grouped again around their loads' new places.
source [file join [file dirname [info script]] share_ties.tcl]
detailed_placement
check_placement -verbose

# Double spacing on the trunk and the tree's upper levels
# Set once the repair is done, on every net above the clock gates that a
# buffer of the largest size drives.
create_ndr -name clock_double_spacing -spacing *2 -width *1
set nets [list [[$block findBTerm clk] getNet]]
set spaced 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} {
            continue
        }
        if {[[$inst getMaster] getName] eq "sg13g2_buf_16"} {
            assign_ndr -ndr clock_double_spacing -net [$output getName]
            incr spaced
        }
        lappend nets $output
    }
}
puts "clock_finish: double spacing on $spaced clock nets"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
