# ------------------------------------------------------------------------------
# count_cells.tcl
# Cell count and area of the layout by kind
# ------------------------------------------------------------------------------

set logic_masters {^sg13g2_(a21o|a21oi|a221oi|a22oi|and[234]|o21ai|or[234]|nand[234]b?|nor[234]b?|xor2|xnor2|mux[24]|inv)_[0-9]+$}

set odb_name [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "6_final.odb"}]

read_db [file join $::env(RESULTS_DIR) $odb_name]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "count_cells: applying [file tail $::env(CHECK_CASE)]"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Kinds
# ==============================================================================

# Rows of the table as {group kind}, in print order
set rows {
    logic     logic
    flops     {scan flops}
    flops     {other flops}
    flops     latches
    ties      {tie cells}
    clock     {tree buffers (clkbuf*)}
    clock     {dummy loads (clkload*)}
    clock     {root and trunk (clock_root, clock_repeater*)}
    clock     {SRAM clock buffers}
    clock     {other clock buffers}
    clock     {clock mux}
    clock     {clock gates}
    delay     {SRAM hold (sram_hold*)}
    delay     {port hold (hold_mend*)}
    delay     {repair hold (hold*)}
    delay     {other delay cells}
    repair    {input (input*)}
    repair    {output (output*)}
    repair    {fanout (fanout*)}
    repair    {long wire (wire*)}
    repair    {rebuffer (rebuffer*)}
    repair    {slew and load (load_slew*, max_cap*)}
    repair    {other buffers}
    antenna   {antenna diodes}
    taps      {tap cells}
    excluded  fill
    excluded  decap
    macros    macros
}
set group_titles {
    logic    Logic
    flops    Flops
    ties     {Tie cells}
    clock    {Clock tree}
    delay    {Hold and delay cells}
    repair   {Repair buffers}
    antenna  {Antenna diodes}
    taps     {Tap cells}
    excluded {Fill and decap (excluded)}
    macros   Macros
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc has_pin {master names} {
    foreach name $names {
        if {[$master findMTerm $name] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Buffers and inverters on a clock net belong to the tree whatever their name,
# and the name only sorts them. Every other cell is sorted by its master, and
# repair buffers and delay cells by the name that the flow gave them.
proc cell_kind {inst} {
    set master [$inst getMaster]
    set cell   [$master getName]
    set name   [$inst getName]
    switch [$master getType] {
        BLOCK            { return macros }
        CORE_SPACER      { return [expr {[string match *decap* $cell] ? "decap" : "fill"}] }
        CORE_ANTENNACELL { return "antenna diodes" }
        CORE_WELLTAP     { return "tap cells" }
    }
    if {[string match sg13g2_decap_* $cell]} {
        return decap
    }
    if {[has_pin $master SCD]} {
        return "scan flops"
    }
    if {[has_pin $master GCLK]} {
        return "clock gates"
    }
    if {[has_pin $master {GATE GATE_N}]} {
        return latches
    }
    if {[has_pin $master CLK]} {
        return "other flops"
    }
    if {[string match sg13g2_tie* $cell]} {
        return "tie cells"
    }
    if {[string match sg13g2_dlygate* $cell]} {
        foreach {pattern kind} {
            sram_hold*  {SRAM hold (sram_hold*)}
            hold_mend*  {port hold (hold_mend*)}
            hold*       {repair hold (hold*)}
        } {
            if {[string match $pattern $name]} {
                return $kind
            }
        }
        return "other delay cells"
    }
    set buffer [regexp {^sg13g2_buf_[0-9]+$} $cell]
    set inverter [regexp {^sg13g2_inv_[0-9]+$} $cell]
    if {($buffer || $inverter) && [on_clock_net $inst]} {
        foreach {pattern kind} {
            clkbuf*                 {tree buffers (clkbuf*)}
            clkload*                {dummy loads (clkload*)}
            clock_root              {root and trunk (clock_root, clock_repeater*)}
            clock_repeater*         {root and trunk (clock_root, clock_repeater*)}
            *_u_macro_clock_buffer  {SRAM clock buffers}
        } {
            if {[string match $pattern $name]} {
                return $kind
            }
        }
        return "other clock buffers"
    }
    if {$buffer} {
        foreach {pattern kind} {
            input*      {input (input*)}
            output*     {output (output*)}
            fanout*     {fanout (fanout*)}
            wire*       {long wire (wire*)}
            rebuffer*   {rebuffer (rebuffer*)}
            load_slew*  {slew and load (load_slew*, max_cap*)}
            max_cap*    {slew and load (load_slew*, max_cap*)}
        } {
            if {[string match $pattern $name]} {
                return $kind
            }
        }
        return "other buffers"
    }
    if {[string match sg13g2_mux2_* $cell] && [[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK"} {
        return "clock mux"
    }
    if {[regexp $::logic_masters $cell]} {
        return logic
    }
    return ""
}

# ==============================================================================
# Count
# ==============================================================================

set counts   [dict create]
set areas    [dict create]
foreach {group kind} $rows {
    dict set counts $kind 0
    dict set areas  $kind 0
}
set unsorted [dict create]
set total    0
foreach inst [$block getInsts] {
    incr total
    set master [$inst getMaster]
    set kind   [cell_kind $inst]
    if {$kind eq ""} {
        dict incr unsorted [$master getName]
        continue
    }
    dict incr counts $kind
    dict incr areas $kind [expr {[$master getWidth] * [$master getHeight]}]
}

# ==============================================================================
# Table
# ==============================================================================

set lines {}
lappend lines "$odb_name, cells by kind, area in um2"
lappend lines [format "%-48s %8s %12s" kind cells area]
set placed_count 0
set placed_area  0.0
dict for {group title} $group_titles {
    set kinds {}
    foreach {row_group kind} $rows {
        if {$row_group eq $group} {
            lappend kinds $kind
        }
    }
    set group_count 0
    set group_area  0.0
    set group_lines {}
    foreach kind $kinds {
        set count [dict get $counts $kind]
        set area  [expr {double([dict get $areas $kind]) / $dbu / $dbu}]
        lappend group_lines [format "  %-46s %8d %12.1f" $kind $count $area]
        incr group_count $count
        set group_area [expr {$group_area + $area}]
    }
    lappend lines [format "%-48s %8d %12.1f" $title $group_count $group_area]
    if {[llength $kinds] > 1} {
        lappend lines {*}$group_lines
    }
    if {$group ni {excluded macros}} {
        incr placed_count $group_count
        set placed_area [expr {$placed_area + $group_area}]
    }
}

set fill_count  [expr {[dict get $counts fill] + [dict get $counts decap]}]
set macro_count [dict get $counts macros]
lappend lines [format "%-48s %8d %12.1f" "Standard cells without fill and decap" $placed_count $placed_area]
lappend lines [format "%-48s %8d" "Instances in the database" $total]
lappend lines [format "%d = %d standard cells + %d fill and decap + %d macros" \
    $total $placed_count $fill_count $macro_count]

set report_name count_cells
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    append report_name _[file rootname [file tail $::env(CHECK_CASE)]]
}
set report [file join $::env(REPORT_WORK) $report_name.rpt]
file mkdir $::env(REPORT_WORK)
set channel [open $report w]
foreach line $lines {
    puts "count_cells: $line"
    puts $channel $line
}
close $channel
puts "count_cells: table written to $report"

# ==============================================================================
# Result
# ==============================================================================

set failures {}
dict for {cell count} $unsorted {
    lappend failures "no kind fits $cell ($count in the layout)"
}
if {[dict size $counts] != [llength $rows] / 2} {
    lappend failures "kinds outside the table: [lrange [dict keys $counts] [expr {[llength $rows] / 2}] end]"
}
if {$placed_count + $fill_count + $macro_count != $total && ![dict size $unsorted]} {
    lappend failures "the table holds [expr {$placed_count + $fill_count + $macro_count}] of $total instances"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "count_cells: FAIL $failure"
    }
    exit 1
}
puts "count_cells: PASS"
