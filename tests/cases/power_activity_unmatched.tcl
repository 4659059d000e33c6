# ------------------------------------------------------------------------------
# power_activity_unmatched.tcl
# Bad activity file naming no pin of the block
# ------------------------------------------------------------------------------

set "::so::activity(u_absent.state\[0\].CLK)" {2.3521e+08 0.5}
set "::so::activity(u_absent.state\[0\].Q)" {1.2e+06 0.25}
set "::so::activity(u_absent.gate.GCLK)" {4.7e+07 0.1}

foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} {
            $setter $object {*}$::so::activity($name)
        }
    }
}
