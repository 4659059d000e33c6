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

unset_input_delay -clock [get_clocks clk] [all_inputs]
unset_output_delay -clock [get_clocks clk] [all_outputs]
unset_disable_timing -from A0 -to X $test_muxes
read_sdc $::env(TRK_CTS_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
