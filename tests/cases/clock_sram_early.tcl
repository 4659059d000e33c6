# ------------------------------------------------------------------------------
# clock_sram_early.tcl
# Bad tree with an SRAM clocked from the root
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set root  [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm A_CLK]
        $clock_pin disconnect
        $clock_pin connect [[$root getFirstOutput] getNet]
        break
    }
}
