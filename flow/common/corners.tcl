# Stage frame for the stages that time more than the slow corner

# platform.tcl reads the slow libraries without a corner, which a session
# with corners refuses. While it runs, each of its read_liberty calls reads
# the library of every corner that the stage names in corners instead, found
# by the corner's name in the file name. The register file has one view for
# all corners.
define_corners {*}$corners
rename read_liberty read_liberty_of_corner
proc read_liberty {file} {
    foreach corner $::corners {
        read_liberty_of_corner -corner $corner [string map [list _SS_ _${corner}_] $file]
    }
}
source [file dirname [info script]]/stage.tcl
rename read_liberty {}
rename read_liberty_of_corner read_liberty

# A hardened block's view at a corner sits beside its slow view, named by
# the corner. A missing one is an error, never the slow view again.
proc block_view {file corner} {
    set view [regsub {_SS\.lib$} $file "_${corner}.lib"]
    if {$corner ne "SS" && ($view eq $file || ![file exists $view])} {
        error "no $corner view of $file"
    }
    return $view
}
