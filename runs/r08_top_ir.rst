r08: the top's grid and bumps for the IR limit
==============================================

Run r05 failed the top's static IR check at 2.40% on VDD and 2.38% on VSS
against its 1.5% share, but that run had counted only the top's own 42 mW.
The slices' own run was still in progress, so their 68.5 mW each were left
out. With them counted (319 mW in all) the r05 grid read 3.97% and 3.37%,
worst inside ``u_slice3`` and ``u_slice2``.

The check's current files show two causes. First, the M8 and M9 mesh
(1.6 um straps every 21.6 um, 0.4 ohm a square in the check) carried the
current from bumps 43.2 um apart through a few narrow straps. Second, the
check draws a slice's current at the middle of each of its 28 M6 supply
stripes, so about 100 mA a slice enters the grid along one column, and
from there it ran about 21 um on M8 to the nearest bump column of VSS. The
memories are drawn in the same way at the middle of their M4 pins, where
0.12 um M5 straps took the current.

The changes, each judged by the check's IR run (``--only power,ir``, about
16 minutes) on a routed top:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid and bumps
     - VDD
     - VSS
     - Worst place
   * - r05 layout
     - mesh 1.6 um at 21.6 um, one feed point a bump
     - 3.97%
     - 3.37%
     - slice middles
   * - irx1
     - mesh 2.0 um at 7.2 um, 16 um pads fed at seven points
     - 1.94%
     - 1.61%
     - ``u_slice3`` middle (VDD), 13.6 mV
   * - irx3
     - M7 pairs astride the slice middles, M5 0.216 um, bumps in a
       checkerboard
     - 1.33%
     - 1.67%
     - ``u_slice2`` middle (VSS), 11.7 mV
   * - irx4
     - bump columns over the slice middles, rails alternating in each
       column
     - 1.34%
     - 1.16%
     - north edge of the strip at the record files (VDD), 9.4 mV

Run irx1 used the r04 slice and irx3 the rebuilt slice of r07, and the last
row is the committed grid (commit 3d74628) on the r07 slice. The slices'
middles now read 5 to 8 mV, and the worst place is again the north edge of
the memory strip, where five memories and most of the top's logic draw
current 20 to 30 um from the nearest bump row. The bump
map is an assumption about the chip's bump array over this block, and the
integration notes state it. The check's figures through the memories rest
on their Liberty power plus the specification's per-macro figures, and are
estimates.
