# ============================================================================
# units.mk: gatesyn call for one unit alone
# ============================================================================

# synthesize_unit: module, netlist, report folder, sources, SDC, libraries,
# black boxes
# The level's own call, so every setting matches, with a script that also
# writes the largest operators (report_estimate) into estimate.txt.
synthesize_unit = $(subst $(ROOT)/tools/synth.tcl,$(ROOT)/tools/unit_synth.tcl,$(call synthesize,$(1),$(2),$(3),$(4),$(5),$(6),$(7)))

UNIT_SYNTH_FILES = tools/synth.tcl tools/unit_synth.tcl tools/tools.mk tools/units.mk
