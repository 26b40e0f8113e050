# Final database, netlist and reports on extracted wires

set corners {SS TT FF}
source [file dirname [info script]]/../common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl

read_lef $::env(SLICE_LEF)
foreach corner $corners {
    read_liberty -corner $corner [block_view $::env(SLICE_LIB) $corner]
}

set ::clock_tree_built 1
load_stage 6_1_fill
set_propagated_clock [all_clocks]

check_flow_rules {VDD VSS}

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
save_stage 6_final
set physical_cells [list $tap_cell]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend physical_cells [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $build/6_final.v
write_sdc -map_hpins $build/6_final.sdc

# Reports
# Extraction annotates only the first corner, so every corner reads the
# parasitics back from the SPEF.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_final.spef
foreach scene $corners {
    read_spef -corner $scene $build/6_final.spef
}
report_stage 6_final
