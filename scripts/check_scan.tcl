# ------------------------------------------------------------------------------
# check_scan.tcl
# Holds the stitched scan chains to the test plan
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set chain_count 8
set balance     0.10

set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Cells that a scan or clock path may pass
proc cell_kind {master} {
    set name [$master getName]
    if {![dict exists $::cell_kinds $name]} {
        set lib_cell [lindex [get_lib_cells -quiet $name] 0]
        if {[$master findMTerm GATE_N] ne "NULL"} {
            set kind latch
        } elseif {[$master findMTerm GCLK] ne "NULL"} {
            set kind clock_gate
        } elseif {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
            set kind buffer
        } elseif {$lib_cell ne "" && [get_property $lib_cell is_inverter]} {
            set kind inverter
        } else {
            set kind other
        }
        dict set ::cell_kinds $name $kind
    }
    return [dict get $::cell_kinds $name]
}
set cell_kinds [dict create]

# Source of a net as {kind object inversions latch}, back through buffers,
# inverters and at most one lockup latch. Nets that many pins share, such as
# scan_en, are traced once.
proc trace_back {net} {
    if {![dict exists $::traced $net]} {
        dict set ::traced $net [trace_net $net]
    }
    return [dict get $::traced $net]
}
set traced [dict create]

proc trace_net {net} {
    set inversions 0
    set latch      ""
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions $latch]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return [list flop $inst $inversions $latch]
        }

        set kind [cell_kind [$inst getMaster]]
        if {$kind eq "latch" && $latch eq ""} {
            set latch $inst
            set net   [[$inst findITerm D] getNet]
            continue
        }
        if {$kind ni {buffer inverter}} {
            return [list cell $inst $inversions $latch]
        }
        if {$kind eq "inverter"} {
            incr inversions
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list none "" $inversions $latch]
}

# Clock tree branch of a clock pin, named by its port or by the first cell
# other than a buffer or a clock gate
proc clock_branch {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        lassign [trace_back $net] kind source
        if {$kind eq "port"} {
            return $source
        }
        if {$kind ne "cell"} {
            return "none"
        }
        if {[cell_kind [$source getMaster]] ne "clock_gate"} {
            return [$source getName]
        }
        set net [[$source findITerm CLK] getNet]
    }
    return "none"
}

# Flops and ports in the combinational fan-in of a net
proc fan_in {net} {
    set flops   {}
    set ports   {}
    set pending [list $net]
    set seen    [dict create]
    while {[llength $pending] && [dict size $seen] < 200} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst]} {
                lappend flops $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    if {[llength $pending]} {
        lappend ports "beyond 200 nets"
    }
    return [list [lsort -unique $flops] [lsort -unique $ports]]
}

# ==============================================================================
# Database
# ==============================================================================

set odb_file [file join $::env(RESULTS_DIR) [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "3_place.odb"}]]
read_db $odb_file
set block [ord::get_db_block]

# A test case edits this in-memory copy before it is judged
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_scan: applying [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

set flops               {}
set synchronizer_inputs {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
        if {[string match *_sync.first_stage* [$inst getName]]} {
            lappend synchronizer_inputs $inst
        }
    }
}
if {![llength $flops]} {
    fail "the design has no scan flops"
}
if {![llength $synchronizer_inputs]} {
    fail "no synchronizer first stage found by name"
}

# ==============================================================================
# Scan enable and scan data
# ==============================================================================

set followers [dict create]
set heads     [dict create]
set lockups   [dict create]
foreach flop $flops {
    set name [$flop getName]

    lassign [trace_back [[$flop findITerm SCE] getNet]] kind source inversions latch
    if {$kind ne "port" || $source ne "scan_en" || $inversions % 2 || $latch ne ""} {
        fail "scan enable of $name does not come from scan_en"
    }

    lassign [trace_back [[$flop findITerm SCD] getNet]] kind source inversions latch
    dict set lockups $flop $latch
    if {$inversions % 2} {
        fail "scan data of $name is inverted"
    }
    if {$kind eq "flop"} {
        dict lappend followers $source $flop
    } elseif {$kind eq "port" && [string match scan_in* $source]} {
        dict lappend heads $source $flop
    } elseif {$kind eq "none"} {
        fail "scan data of $name is not driven"
    } else {
        fail "scan data of $name comes from $kind [expr {$kind eq "cell" ? [$source getName] : $source}]"
    }
}

# ==============================================================================
# Chains
# ==============================================================================

set chained [dict create]
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
    set scan_input "scan_in\[$i\]"
    set first      [expr {[dict exists $heads $scan_input] ? [dict get $heads $scan_input] : {}}]
    if {[llength $first] != 1} {
        fail "$scan_input reaches [llength $first] scan data pins, not one"
        lappend lengths 0
        continue
    }

    set flop    [lindex $first 0]
    set length  0
    set latches 0
    while 1 {
        if {[dict exists $chained $flop]} {
            fail "chain $i runs into [$flop getName], which is already in chain [dict get $chained $flop]"
            break
        }
        dict set chained $flop $i
        incr length
        set next [expr {[dict exists $followers $flop] ? [dict get $followers $flop] : {}}]
        if {[llength $next] > 1} {
            fail "[$flop getName] drives [llength $next] scan data pins"
        }
        if {![llength $next]} {
            break
        }

        # Hops between clock tree branches
        set next   [lindex $next 0]
        set latch  [dict get $lockups $next]
        set launch [clock_branch [$flop findITerm CLK]]
        set land   [clock_branch [$next findITerm CLK]]
        if {"none" in [list $launch $land]} {
            fail "the clock of [$flop getName] or [$next getName] comes from no port"
        } elseif {$launch ne $land && $latch eq ""} {
            fail "chain $i passes from the $launch branch to the $land branch at [$next getName] without a lockup latch"
        } elseif {$latch ne "" && [clock_branch [$latch findITerm GATE_N]] ne $launch} {
            fail "lockup latch [$latch getName] is not clocked from the $launch branch of [$flop getName]"
        }
        if {$latch ne ""} {
            incr latches
        }
        set flop $next
    }
    lappend lengths $length

    # Chain end
    lassign [fan_in [[$block findBTerm "scan_out\[$i\]"] getNet]] end_flops end_ports
    if {$end_flops ne [list $flop]} {
        set names [lmap end $end_flops {$end getName}]
        fail "scan_out\[$i\] follows [expr {[llength $names] ? [join $names ", "] : "no flop"}], not [$flop getName] at the end of chain $i"
    }
    if {$end_ports ne "test_mode"} {
        fail "scan_out\[$i\] depends on the ports [expr {[llength $end_ports] ? $end_ports : "none"}], not test_mode alone"
    }
    if {$flop in $synchronizer_inputs} {
        fail "chain $i ends on the synchronizer first stage [$flop getName]"
    }

    puts [format "check_scan: chain %d length %d, lockup latches %d, from %s to %s" \
        $i $length $latches [[lindex $first 0] getName] [$flop getName]]
}

set unchained {}
foreach flop $flops {
    if {![dict exists $chained $flop]} {
        lappend unchained [$flop getName]
    }
}
if {[llength $unchained]} {
    fail "[llength $unchained] scan flops are in no chain, [lindex $unchained 0] among them"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > (1 + $balance) * $shortest} {
    fail "chain lengths $shortest to $longest are not balanced within [expr {round(100 * $balance)}]%"
}

# ==============================================================================
# Verdict
# ==============================================================================

puts "check_scan: [llength $flops] scan flops in $chain_count chains of $shortest to $longest"
if {[llength $failures]} {
    set failures [lsort -unique $failures]
    foreach failure [lrange $failures 0 19] {
        puts "check_scan: FAIL $failure"
    }
    if {[llength $failures] > 20} {
        puts "check_scan: FAIL and [expr {[llength $failures] - 20}] more"
    }
    exit 1
}
puts "check_scan: PASS"
