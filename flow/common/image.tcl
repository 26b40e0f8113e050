# Layout picture of a stage's DEF, drawn offscreen by OpenROAD's viewer

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(IMAGE_MACROS) {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Cells and macros only: the grid's straps would hide the placement.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $::env(IMAGE_FILE)
