# Picture of a routed DEF, drawn offscreen by OpenROAD's viewer

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(IMAGE_MACROS) {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Signal and clock wires only, since the supply straps would cover them.
set options {}
foreach item {Nets/Power Nets/Ground} {
    lappend options -display_option [list $item false]
}
save_image -resolution 0.1 {*}$options $::env(IMAGE_FILE)
