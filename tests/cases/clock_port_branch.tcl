# ------------------------------------------------------------------------------
# clock_port_branch.tcl
# Bad tree with a stream register on a branch at the pin
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# First register behind s_axis_tvalid, through buffers and delay cells
set net [[$block findBTerm s_axis_tvalid] getNet]
set register ""
while {$register eq ""} {
    set next "NULL"
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            set register $inst
            break
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set next [$output getNet]
        }
    }
    if {$register eq "" && $next eq "NULL"} {
        error "clock_port_branch: no register behind s_axis_tvalid"
    }
    set net $next
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_port_root]
set branch [odb::dbNet_create $block clock_port_net]
$branch setSigType CLOCK
[$buffer findITerm A] connect $clock_net
[$buffer findITerm X] connect $branch
$buffer setLocation {*}[[[lindex [$clock_net getITerms] 0] getInst] getLocation]
$buffer setPlacementStatus PLACED

set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect $branch
puts "clock_port_branch: [$register getName] clocked from clock_port_root"
