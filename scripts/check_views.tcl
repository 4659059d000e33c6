# ------------------------------------------------------------------------------
# check_views.tcl
# Flat port timing of the routed trk block
# ------------------------------------------------------------------------------

proc ns {time} {
    return [format %.5f [expr {$time * 1e9}]]
}

foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design trk
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Every input is launched at 0 by each clock, so that each capture clock sees
# it whatever clock its budget names. The load goes on before the parasitics,
# since the timer keeps each net's reduced model once it has been timed.
set inputs [all_inputs -no_clocks]
set add    {}
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock {*}$add $inputs
    set add -add_delay
}
set_load $::env(CHECK_LOAD) [all_outputs]
read_spef $::env(CHECK_SPEF)

set channel [open $::env(CHECK_OUT) w]

proc record {channel pass} {
    # Input to register, worst path to each endpoint
    foreach port [get_ports [all_inputs -no_clocks]] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach limit {max min} {
                foreach end [find_timing_paths -${edge}_from $port -path_delay $limit \
                                 -group_path_count 1000000 -endpoint_path_count 1] {
                    set clock [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
                    puts $channel [join [list input $pass $name $edge $limit $clock \
                        [ns [$end data_arrival_time]] [ns [$end target_clk_delay]] [ns [$end margin]] \
                        [get_full_name [$end pin]]] \t]
                }
            }
        }
    }

    # Register to output, latest and earliest arrival from each clock
    foreach port [get_ports [all_outputs]] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach limit {max min} {
                foreach clock [all_clocks] {
                    foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $limit] {
                        puts $channel [join [list output $pass $name $edge $limit [get_name $clock] \
                            [ns [$end data_arrival_time]]] \t]
                    }
                }
            }
        }
    }
}

# With the SDC's derates, which the models must meet, and without for the report
record $channel derated
unset_timing_derate
record $channel nominal

close $channel
puts "check_views: flat timing written to $::env(CHECK_OUT)"
