# ============================================================================
# unit_synth.tcl: gatesyn synthesis of one unit, with operators
# ============================================================================

# Same settings as a level
source [file join [file dirname [info script]] synth.tcl]

# Largest operators and latest paths, by module
report_estimate -path_count 1 > $reports/estimate.txt
