# Scripts of the layout tool's own, sourced at named points of a stage

# A stage calls flow_hook NAME where the tool that runs it may add options
# or commands of its own. The make include names the folder in FLOW_HOOKS,
# and a stage runs unchanged where the folder has no such script.
proc flow_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set script $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $script]} {
        uplevel #0 [list source $script]
    }
}
