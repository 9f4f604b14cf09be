# ============================================================================
# scan_swap.tcl: every flop becomes its muxed scan twin
# ============================================================================

# The kit's scan_replace does not work, so each flop is rebuilt by hand. A
# DFFHQN becomes the LVT SDFH of the same size, which also has only QN. The
# floorplan's timing repair may have moved flops to RVT for leakage, and the
# flops are to stay LVT. Until the chains are stitched, each scan input reads the flop's own
# output, so that shift paths carry a real load and get hold repair.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
        continue
    }
    if {![regexp {^DFF(H|L)QN(x[0-9])_ASAP7_75t_(?:L|R|SL)$} $master -> edge size]} {
        if {[regexp {^DFF|^DHL|^DLL} $master]} {
            error "scan swap: [$inst getName] is a $master, which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}${size}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
        error "scan swap: no SDF${edge}${size}_ASAP7_75t_L in the libraries"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_scan_loop]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
