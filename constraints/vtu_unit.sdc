# ==============================================================================
# vtu_unit.sdc: clock of the levels for one unit alone
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode and units
# ------------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} else {
    set timing_mode func
}

switch -- $timing_mode {
    func    { set clock_period 833.3 }
    shift   { set clock_period 10000.0 }
    default { error "vtu_unit.sdc: SIGNOFF_MODE is '$timing_mode', not func or shift" }
}

set_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
    set_case_analysis [expr {$timing_mode eq "shift" ? 1 : 0}] $scan_enable
}

# ------------------------------------------------------------------------------
# Port drivers, loads and budgets
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# A unit's ports have no budget of their own inside its level. Each is timed
# as if a register sat just outside it, so the unit gets the whole period.
set_input_delay  -clock clk 0 [all_inputs -no_clocks]
set_output_delay -clock clk 0 [all_outputs]
