# Layout picture of the record timestamp ECO, its cells marked, drawn from a
# saved stage's DEF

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

# The change's cells, from the edit stage's list, in highlight group 0, and
# the cells that its repairs added, from the repair stage's list, in group 1
set block [ord::get_db_block]
foreach {file group} [list $::env(IMAGE_CELLS) 0 $::env(IMAGE_REPAIRS) 1] {
    if {$file eq ""} continue
    set list [open $file]
    foreach line [split [read $list] \n] {
        if {$line eq "" || [string match #* $line]} continue
        set name [lindex $line 0]
        if {[$block findInst $name] eq "NULL"} {
            error "image: no instance $name"
        }
        gui::highlight_inst $name $group
    }
    close $list
}

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $::env(IMAGE_FILE)
