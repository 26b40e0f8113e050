# Kit update ECO: banned cells swapped or rebuilt on the signed database

source [file dirname [info script]]/../common/stage.tcl
if {$::env(FLOW_LEVEL) eq "top"} {
    source $flow_dir/top/views.tcl
}

set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# Cell map of the update
set replacement {}
set map [open $::env(ECO_CELL_MAP)]
foreach line [split [read $map] \n] {
    if {[regexp {^(\S+) (swap|rebuild) (\S+)$} $line -> banned action target]} {
        dict set replacement $banned [list $action $target]
    }
}
close $map

# Rebuild table: function -> list of {output cell {pin net ...}}
set rebuilds {}
set table [open $flow_dir/eco/rebuild_table.txt]
foreach line [split [read $table] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    set gates {}
    foreach word [lrange $line 1 end] {
        regexp {^(\w+)=(\w+)\((.*)\)$} $word -> output cell connections
        set pins {}
        foreach connection [split $connections ,] {
            lappend pins {*}[split $connection =]
        }
        lappend gates [list $output $cell $pins]
    }
    dict set rebuilds [lindex $line 0] $gates
}
close $table

# Fillers go back after routing.
remove_fillers

# The state before the edits, to lock and to count moves against
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Swaps and rebuilds
set changed {}
set swapped 0
set rebuilt 0
set added 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $replacement $master_name]} continue
    lassign [dict get $replacement $master_name] action target
    set name [$inst getName]

    if {$action eq "swap"} {
        $inst swapMaster [$db findMaster $target]
        dict set changed $name 1
        incr swapped
        continue
    }

    # A rebuild's gates start on the banned cell's place and the inner nets
    # are named after it; the legalizer then spreads the gates.
    regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavour
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set index 0
    foreach gate [dict get $rebuilds $target] {
        lassign $gate output cell pins
        if {![dict exists $nets $output]} {
            dict set nets $output [odb::dbNet_create $block "${name}_eco_$output"]
        }
        set master [$db findMaster "${cell}_ASAP7_75t_$flavour"]
        set gate_name "${name}_eco[incr index]"
        set new [odb::dbInst_create $block $master $gate_name]
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        [$new findITerm Y] connect [dict get $nets $output]
        foreach {pin net} $pins {
            [$new findITerm $pin] connect [dict get $nets $net]
        }
        set x [expr {$x + [$master getWidth]}]
        dict set changed $gate_name 1
        incr added
    }
    incr rebuilt
}
global_connect
puts [format "eco: %d cells swapped, %d rebuilt into %d cells" $swapped $rebuilt $added]

# Legalize
# Unchanged cells are locked, so that only swapped and new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set moved_unchanged 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] x y
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
        if {![dict exists $changed $name]} {
            incr moved_unchanged
        }
    }
}
puts [format "eco: %d cells moved by legalization, %d of them unchanged" $moved $moved_unchanged]

global_route -end_incremental

# Nothing banned is left.
set left 0
foreach inst [$block getInsts] {
    if {[dict exists $replacement [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    error "eco: $left banned cells are left"
}

save_stage eco_1_edit
