# ==============================================================================
# layout_picture.tcl : picture of a layout from its DEF
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(JDE_DEF)

# Microns a pixel: 0.1 shows the whole die in about 1,750 x 1,170 pixels.
# The supply straps would cover the cells and signal wires, so they are left
# out.
save_image -resolution $::env(JDE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(JDE_IMAGE)
