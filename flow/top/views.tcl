# Hardened slice views for the top's stages

read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
