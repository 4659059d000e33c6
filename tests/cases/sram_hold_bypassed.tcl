# ------------------------------------------------------------------------------
# sram_hold_bypassed.tcl
# Bad layout without the address hold cells of one SRAM
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set macro [$block findInst u_sample_mem_2.u_macro]

# Each A_ADDR pin goes back on the net ahead of its delay cell
set bypassed 0
foreach iterm [$macro getITerms] {
    if {![string match A_ADDR* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_dlygate4sd3_1"} {
        continue
    }
    set net [[[$driver getInst] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $net
    incr bypassed
}
puts "sram_hold_bypassed: $bypassed address pins of u_sample_mem_2 bypassed"
