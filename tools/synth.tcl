# ==============================================================================
# synth.tcl : gatesyn synthesis of the jitter engine
# ==============================================================================

# Words: the result folder, then the RTL files.
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set root      $::env(JDE_ROOT)
set platform  $::env(FLOW_HOME)/platforms/asap7
set top       $::env(JDE_TOP)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Slow corner. LVT comes first and sets the units; the bank macro comes last.
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# The 1.5-drive cells that the layout bars, the four-drive flop that has no
# scan twin, the adder cells, scan flops (swapped in after the floorplan) and
# every SLVT register and clock gate, so that flops and gates stay LVT.
# The small xp cells are free, as in the layout: they took 5% off the routed
# cell area at the frozen outline, which still routed with no overflow and
# no DRC (run record "Area recovery").
set_dont_use {
    *x1p*_ASAP7* HAxp5_*
    DFFHQx4_* FAx1_* SDF*
    DFF*_SL DHL*_SL DLL*_SL ICG*_SL
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The lane count and scan chains are the top module's defaults; both tops
# include their shared body from rtl/.
# The fast grade's define selects the registers that it adds.
set define_options {}
foreach define $::env(JDE_DEFINES) {
    lappend define_options -define $define
}
read_rtl -top $top -include $root/rtl {*}$define_options $rtl_files

# Every register of the text keeps its name and polarity, so that the
# register-level checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their names in the flat netlist; logic still crosses their borders.
set_keep_hierarchy -all -across

# Second-level gates for enabled register groups, below the first-level gates
# of the RTL.
set_clock_gating -cells ICGx4_ASAP7_75t_L -min_bits 4 -max_bits 256

read_sdc -read_dir /opt/signoff $root/constraints/jde_func.sdc

# The always-enabled gate of the control branch balances the tree; synthesis
# would take it out.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ------------------------------------------------------------------------------
# Build and reports
# ------------------------------------------------------------------------------

# The inner stages and the hints on clock gates guide the equivalence check.
synthesize -stages $out_dir/stages
write_hints $out_dir/stages

report_results                  > $out_dir/results.txt
report_cell_usage               > $out_dir/cells.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_checks -path_count 50 -format end > $out_dir/endpoints.txt
report_checks -path_count 10    > $out_dir/paths.txt

write_netlist -flat -paths $out_dir/$top.v
