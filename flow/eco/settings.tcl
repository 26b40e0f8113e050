# Kit update ECO settings, sourced after the level's own

# Setup keeps room for what detailed routing and the wider wires' coupling
# take; hold keeps the signed build's margins at global route.
set eco_setup_margin 20
if {$::env(FLOW_LEVEL) eq "top"} {
    set eco_hold_margin 16
} else {
    set eco_hold_margin 6
}

# On extracted wires only what misses is repaired.
set eco_routed_setup_margin 5
set eco_routed_hold_margin 3
