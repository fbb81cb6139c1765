# ==============================================================================
# extract.tcl : parasitics of the routed macro for every corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(JDE_DEF)

# The layer values need the library's units. They also give the cut layers
# their resistance, which the technology LEF leaves at zero.
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set ::env(PLATFORM_DIR) $platform
source $::env(JDE_ROOT)/flow/layer_rc.tcl

# The kit's rules hold one model, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

foreach corner $::env(JDE_CORNERS) {
    write_spef [format $::env(JDE_SPEF) $corner]
}
