# ------------------------------------------------------------------------------
# write_netlist.tcl
# Final netlists with and without supply pins
# ------------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# Fill cells have supply pins only and no devices, so they are left out. The
# antenna diodes stay, since they are devices in the layout.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
puts "write_netlist: left out [join [lsort $physical] {, }]"

write_verilog -remove_cells $physical $::env(VIEWS_OUT)
puts "write_netlist: $::env(VIEWS_OUT)"
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_OUT_POWER)
puts "write_netlist: $::env(VIEWS_OUT_POWER)"
