# ASAP7 views for the layout stages

set kit $::env(FLOW_HOME)/platforms/asap7
set nldm $kit/lib/NLDM

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}

# Slow corner only: placement is timed at SS, and the fast corner joins at
# the clock tree. Flops stay LVT because only the LVT SEQ library is read.
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
    read_liberty $nldm/$macro.lib
}

source $kit/setRC.tcl
set_dont_use $dont_use_cells
