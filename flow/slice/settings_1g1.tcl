# ffx_slice layout settings of the 1.1 GHz grade, over those of the 1.0 GHz
# build (settings.tcl). The outline, pins and floorplan concept stay.
