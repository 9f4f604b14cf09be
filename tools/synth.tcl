# ============================================================================
# synth.tcl: gatesyn synthesis of one level
# ============================================================================

# Settings from the make include
set top       $::env(SYNTH_TOP)
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Standard cells come first, since the first file sets the units (ps, fF).
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_SOURCES)

# Registers
# Scan flops need every register that the RTL names, so none is joined or
# dropped as constant, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Hierarchy
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
}

# The SDC reads the sign-off helper, which lies outside the project.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates
# An enable that is constant in the RTL would let the gate go, so every
# instantiated ICG cell is held.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# Inner stages for the equivalence checker
set stages {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stages

# Results
write_netlist $netlist
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
