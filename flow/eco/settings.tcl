# Kit update ECO settings, sourced after the level's own

# Setup keeps room for what detailed routing and the wider wires' coupling
# take; hold keeps the signed build's margins at global route.
set eco_setup_margin 20
if {$::env(FLOW_LEVEL) eq "top"} {
    set eco_hold_margin 16
} else {
    set eco_hold_margin 6
}

# Sign-off's extraction read the slew on one long net of the top's ECO 11%
# above the flow's (339 against 306 ps, limit 320 ps), so the top's repairs
# keep a share of each slew and load limit in hand. The slice's worst slew
# at sign-off is 252 ps, and it keeps none.
if {$::env(FLOW_LEVEL) eq "top"} {
    set eco_slew_margin 15
    set eco_cap_margin 10
} else {
    set eco_slew_margin 0
    set eco_cap_margin 0
}

# On extracted wires only what misses is repaired.
set eco_routed_setup_margin 5
set eco_routed_hold_margin 3
