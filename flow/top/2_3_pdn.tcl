# Top power grid: rails and straps in the top's rows, M7 landing straps over
# the slices, and an M8 and M9 mesh

source [file dirname [info script]]/../common/stage.tcl
source [file dirname [info script]]/views.tcl

load_stage 2_2_scan_swap

# The platform gives M8 and M9 no resistance, and the grid checks stop on
# that (PSM-0021), so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# M5 and M6 stop at the slices, and M7 lands on their M6 straps. The V6 and
# V8 arrays get wider cut pitches than pdngen's default, which the kit's via
# spacing rejects.
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing $landing_spacing -pitch $landing_pitch -offset $landing_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories
# Their supply pins are M4 stripes, joined to the M5 straps that pass over.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells [join $macro_masters |] -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

# Slices
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ffx_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_floorplan
