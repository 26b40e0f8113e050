r10: make signoff from a clean checkout, unchanged figures
=========================================================

Run r09 reached its verdicts in two parts, since the top was rebuilt after
its first sign-off. To show the whole path in one go, a fresh clone at
commit fd761a8 with an empty build folder ran ``SIGNOFF_JOBS=8 make
THREADS=8 signoff`` without recording, so that the sign-off command's
``record`` check compared every main figure with ``runs/signoff.csv``.

.. code-block:: text

   == slice_signoff
      SIGNOFF PASS ffx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == top_signoff
      SIGNOFF PASS ffx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ...
   signoff: 14 passed, 0 failed

It took 90 minutes on eight threads: about 8 for both flows, 22 for the
slice's sign-off, 53 for the top's and 6 for the project's own checks. Every
figure of both sign-off reports is the same as in r09, and so are the flat
timing figures, since the flow repeats exactly at a fixed thread count.
CI (``.ci/run`` with an empty home folder) passed in another fresh clone at
the same commit, 8 steps in 26 minutes, beside this run.
