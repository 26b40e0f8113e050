# Layout picture of a saved stage, drawn from its DEF

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $kit/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(IMAGE_DEF)

# Cells, pins and signal wires; the supply nets would hide them.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
