# ============================================================================
# placed_netlist.tcl: netlist and estimated parasitics of a placed level
# ============================================================================

# The slow libraries are read first, because the wire values of setRC.tcl
# are taken in the units of the first Liberty file. Without them every
# estimated capacitance comes out about 1e9 times too large.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}

read_db $::env(PLACED_DB)
write_verilog $::env(PLACED_NETLIST)

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
