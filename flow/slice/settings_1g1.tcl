# ffx_slice layout settings of the 1.1 GHz grade, over those of the 1.0 GHz
# build (settings.tcl). The outline, pins and floorplan concept stay.

# Floorplan
# The grade keeps the released outline, so its utilization follows from its
# cells rather than setting the outline. Its cells come from the updated
# kit, whose smallest cells are 1x, and the kit update's ECO put the
# released slice's logic at 56.9% of this core. The floorplan check holds
# the grade to 56%, 1% below to 6% above.
set core_utilization 0.56
