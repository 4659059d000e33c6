# ------------------------------------------------------------------------------
# stop_checks.tcl
# Stops the flow on unsafe constraints or layout
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set failures {}
set sdc_file $::env(CHECK_SDC)

# Constraints as read
utl::teeStringBegin
set read_error [catch {read_sdc $sdc_file} message]
set read_log [utl::teeStringEnd]
if {$read_error} {
    lappend failures "$sdc_file does not read: $message"
}
foreach line [split $read_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
        lappend failures "$sdc_file: [string trim $line]"
    }
}

# Endpoints, clocks and loops
set setup_report $::env(REPORTS_DIR)/check_setup_[file rootname [file tail $sdc_file]].rpt
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose > $setup_report

# check_setup also lists endpoints that only a set_max_delay from an
# asynchronous port times, and those pass with their setup slack. Scan pins
# that no chain drives yet may stay unconstrained until the chains are
# stitched.
set unstitched [dict create]
foreach pin [get_pins -hierarchical -quiet {*/SCD */SCE}] {
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        dict set unstitched [get_full_name $pin] 1
    }
}

set channel [open $setup_report]
set section ""
set loose 0
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![string match " *" $line]} {
        set section $line
        if {![string match "*unconstrained endpoints*" $section]} {
            lappend failures "check_setup with [file tail $sdc_file]: $section (see $setup_report)"
        }
    } elseif {[string match "*unconstrained endpoints*" $section]} {
        set name [string trim $line]
        if {[dict exists $unstitched $name]} {
            incr loose
        } elseif {[get_property [expr {[string match */* $name] ? [get_pins $name] : [get_ports $name]}] slack_max] eq "INF"} {
            lappend failures "check_setup with [file tail $sdc_file]: unconstrained endpoint $name"
        }
    }
}
close $channel
if {$loose} {
    puts "stop_checks: $loose unstitched scan pins left unconstrained"
}

# Macro legality, which check_placement does not judge
if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set site   [[lindex [$block getRows] 0] getSite]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box  [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro $name reaches outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            lappend failures "macro $name is off the placement grid"
        }
        if {![$inst isFixed]} {
            lappend failures "macro $name is not fixed"
        }
        foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                lappend failures "macros $name and [$other getName] overlap"
            }
        }
    }

    # Standard cells once legalized
    set legalized [expr {![string match 3_3_* $::env(CHECK_ODB)]}]
    if {$legalized && [catch {check_placement -verbose} message]} {
        lappend failures "check_placement: $message"
    }

    # Supply pins on their nets, and nets that reach every fixed pin. Cells
    # that placement adds join their nets only at the next global_connect,
    # so the grid's own rules are applied here first.
    global_connect
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
    set grid_options [expr {$legalized ? "" : "-floorplanning"}]
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
            lappend failures "check_power_grid -net $net: $message"
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "stop_checks: FAIL $failure"
    }
    exit 1
}
puts "stop_checks: $::env(CHECK_ODB) with $sdc_file is clean"
