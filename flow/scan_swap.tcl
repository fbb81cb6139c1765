# ==============================================================================
# scan_swap.tcl : mux-D scan flops in place of the plain flops
# ==============================================================================

# Each flop becomes its scan twin under the same name, with SE on scan_en and
# SI left open until the chains are stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Plain flop and scan twin
set twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
            error "scan_swap: [$inst getName] is a $master, which has no scan twin here"
        }
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        [$inst findITerm $pin] disconnect
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

puts "scan_swap: $swapped flops swapped for scan flops"
