# Abstract LEF of the top

source [file dirname [info script]]/../common/stage.tcl
read_lef $::env(SLICE_LEF)

set ::clock_tree_built 1
read_db $build/6_final.odb

# Signals use M1 to M7 and the supply mesh M8 and M9, so the abstract
# closes every layer over the die and keeps the M9 straps as pins.
file mkdir $::env(VIEW_OUT)
set view $::env(VIEW_OUT)/$design.lef
write_abstract_lef -bloat_occupied_layers $view

# The monitor is placed in the keep-out, so the layers that the keep-out
# holds free stay open there: each of them is closed over the rest of the
# die only.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set keepout_x [expr {$width - $keepout}]
set keepout_y [expr {$height - $keepout}]
set channel [open $view r]
set text [read $channel]
close $channel
foreach layer $keepout_layers {
    set pattern "(    LAYER $layer ;\n)\\s+RECT\\s+0 0 \\S+ \\S+ ;\n"
    set rects [format "     RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;\n" \
        $width $keepout_y $keepout_y $keepout_x $height]
    if {![regsub $pattern $text "\\1$rects" text]} {
        error "no obstruction of $layer over the die in $view"
    }
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
