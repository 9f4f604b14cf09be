# ============================================================================
# cts_pre.tcl: wire estimates, SRAM clock pins set aside
# ============================================================================

# Estimates from the extraction rules
# On the platform's layer values the tree of T28 was balanced to within
# 17 ps at its port registers, and extraction after routing spread them by
# 87 ps, because branches with long wires read too slow.
source $::env(CTS_ESTIMATE_TCL)

# The tree builder would put the SRAMs on a tree of their own and clock them
# far ahead of the flops. Their clock pins are taken off before the tree and
# hung on the register tree after it (cts_post.tcl). Lanes at the top stay
# on the tree, which balances them by the latency of their views.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    if {$net ne "NULL"} {
        lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins set aside"
