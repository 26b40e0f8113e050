# Libraries and cell rules shared by both levels

set kit $::env(PLATFORM_DIR)
set nldm $kit/lib/NLDM

# Slow corner. The SEQ library comes first: it sets the units (ps, fF) and
# makes every flop LVT. Logic is LVT and RVT, and SLVT is left to repair.
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $nldm/$macro.lib
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef $kit/lef/$macro.lef
}

# Flops without a scan twin (DFFHQx4, DFFLQx4) and latches are barred, since
# every functional flop is swapped for an SDFH or SDFL after the floorplan.
# Scan flops themselves are left to that swap.
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* SDF*}

set_thread_count $::env(THREADS)

# Registers keep their names and are never merged or dropped as constant,
# so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
