# ============================================================================
# estimates.tcl: wire estimates that follow the extraction rules
# ============================================================================

# The router's estimates otherwise go by the platform's layer values alone,
# which put the top's south-edge clock branches up to 79 ps later than
# extraction. -flow keeps the rules when the platform's setRC.tcl runs.
set_extraction_rules_file -flow $::env(RCX_RULES)
