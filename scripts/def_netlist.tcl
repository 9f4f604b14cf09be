# ============================================================================
# def_netlist.tcl: a placed or routed DEF written as Verilog
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [concat $::env(NETLIST_DEF) $::env(NETLIST_LEFS)] {
    if {![file readable $file]} {
        puts "Error: missing file $file"
        exit 1
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

write_verilog $::env(NETLIST_VERILOG)
