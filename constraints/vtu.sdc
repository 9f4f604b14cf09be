# ==============================================================================
# vtu.sdc: timing constraints for the VTU top level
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
    default { error "vtu.sdc: SIGNOFF_MODE is '$timing_mode', not func or shift" }
}

# Warns if the first Liberty read is not in ps and fF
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

# The SRAMs have only a typical view, so they are derated by 10% instead of 5%.
# The top holds none of its own: they are present only when the lanes' netlists
# are read with it, since a placed lane is otherwise timed by its own views.
foreach macro {fakeram_256x64 fakeram7_128x64} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells]} {
        set_timing_derate -early 0.90 -cell_delay $macro_cells
        set_timing_derate -late  1.10 -cell_delay $macro_cells
    }
}

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

# Hold scan_en at 0 in func and at 1 in shift, so that each mode times only its
# own side of the scan muxes. The reset toggles in both modes and stays free.
set_case_analysis [expr {$timing_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

# Set PORT_DRIVERS to 0 (Tcl or environment) when writing timing views, because
# a driving cell on clk would be counted into every arc of the view.
if {[info exists ::PORT_DRIVERS]} {
    set port_drivers $::PORT_DRIVERS
} elseif {[info exists ::env(PORT_DRIVERS)]} {
    set port_drivers $::env(PORT_DRIVERS)
} else {
    set port_drivers 1
}

if {$port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock's edge before it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ray channel
set ray_budget   375
set ray_inputs   [get_ports {ray_valid ray_config ray_data[*]}]
set ray_outputs  [get_ports ray_ready]
set_input_delay  {*}$outside -max $ray_budget $ray_inputs
set_input_delay  {*}$outside -min 0           $ray_inputs
set_output_delay {*}$outside -max $ray_budget $ray_outputs
set_output_delay {*}$outside -min 0           $ray_outputs

# Brick request channel
set request_budget  335
set request_inputs  [get_ports req_ready]
set request_outputs [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$outside -max $request_budget $request_inputs
set_input_delay  {*}$outside -min 0               $request_inputs
set_output_delay {*}$outside -max $request_budget $request_outputs
set_output_delay {*}$outside -min 0               $request_outputs

# Brick fill channel
set fill_budget  335
set fill_inputs  [get_ports {fill_valid fill_tag[*] fill_data[*]}]
set fill_outputs [get_ports fill_credit]
set_input_delay  {*}$outside -max $fill_budget $fill_inputs
set_input_delay  {*}$outside -min 0            $fill_inputs
set_output_delay {*}$outside -max $fill_budget $fill_outputs
set_output_delay {*}$outside -min 0            $fill_outputs

# Result channel
set result_budget  415
set result_inputs  [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay  {*}$outside -max $result_budget $result_inputs
set_input_delay  {*}$outside -min 0              $result_inputs
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0              $result_outputs

# Reset
set_input_delay {*}$outside -max [expr {0.5 * $clock_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0                            [get_ports rst_n]

# Scan
# scan_en is held in both modes, and its half period outside applies when a
# flow leaves it free. scan_in and scan_out take a tenth of the period outside.
# That leaves 1 ns to the tester in shift, and in func, where the chains carry
# no data, most of a lane's half period is left for the wires to it.
set scan_budget [expr {0.1 * $clock_period}]
set_input_delay  {*}$outside -max [expr {0.5 * $clock_period}] [get_ports scan_en]
set_input_delay  {*}$outside -min 0                            [get_ports scan_en]
set_input_delay  {*}$outside -max $scan_budget                 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0                            [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget                 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0                            [get_ports {scan_out[*]}]
