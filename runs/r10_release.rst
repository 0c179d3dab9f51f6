r10: release 1.0
================

Release 1.0 is the build of commit ``5a06414``. Its design
inputs are those of ``f7eb5cf`` (run r09): the commits in between changed only
documents, layout pictures and ``runs/signoff.csv``.

``make signoff`` ran from a clean checkout with eight threads and took 71
minutes (6.5 GB at most). It rebuilt both levels from synthesis to filled GDS
and gave the same layouts as r09: both DEF files are equal byte for byte, and
a layout comparison of the top's GDS found no difference. Sign-off's
``record`` check held every figure of both levels to ``runs/signoff.csv``
and passed (17 and 18 items), so the figures of r09 stand for this build.
The release bars then ran on that build with the two commands of
``make release``.

.. code-block:: text

   make signoff
   SIGNOFF PASS tas_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN tas_top (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults

   signoff run signoff/tas_sector.toml --release      (12:35 to 12:44)
   SIGNOFF PASS tas_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tas_top.toml --release         (13:25 to 13:58)
   FAIL  drc          3 of 9 items passed, 1962 s
           fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ...
           fail rule/M1Fil.h: 4 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...' ...
           (M2Fil.h to M5Fil.h the same, 4 windows each)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL tas_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The sector is released signed off. The top is released without sign-off. Its
only failures are the six local density rules that stand in
``signoff/pending`` with a ``tool:`` reason, which a release does not accept.
They were run again here, on the same deck, and flagged the same windows.
The deck steps 800 um windows over the bounding box of the L and counts the
part of a window in the notch as empty, so a window that lies mostly in the
notch cannot reach 25% however the L is filled. The deck's own report of each
flagged window, over its part inside the L, gives the following lowest
coverage of any flagged rule, as ``make density-windows`` read it.

.. list-table::
   :header-rows: 1

   * - window (um)
     - inside the L (um2)
     - lowest coverage inside the L
   * - (1200, 2000) to (2000, 2800)
     - 442,368
     - Activ 35.78%
   * - (1600, 1600) to (2400, 2400)
     - 329,576
     - Metal2 32.38%
   * - (1600, 2000) to (2400, 2800)
     - 122,368
     - Metal2 29.44%
   * - (1600, 2084) to (2400, 2884)
     - 122,368
     - Metal2 31.30%
   * - (1830, 1600) to (2630, 2400)
     - 256,192
     - Metal2 37.28%
   * - (1200, 2084) to (2000, 2884)
     - 442,368
     - Activ 35.60%

Chip integration places the track-interface block in the notch, and the
chip's own density run covers those windows (document "Integration notes",
section Fill and density).

Own checks in the same ``make signoff``: scan shift through 4 and 21 chains,
the four-state reset (3 of 3), the IR split (0.069%, 0.086%, 0.156%), flat
timing (func setup +0.451 ns, hold +0.033 ns), the flat clock report
(insertion 2.581 ns, skew 0.776 ns, hold buffers 1.92% and 0.89%), timing with
the fill grounded (+0.067 ns setup, +0.053 ns hold), the density windows and
the hand-off with its read-back at three corners all passed.

The kit's antenna deck, edited at run time so that a driver joined only by a
higher metal is no longer counted as a diode, ran on the top's GDS with the
four sectors (24 minutes) and reported no violation in any of its 31 rules.
This is the first such run since the diodes at the sector inputs were taken
out (document "Specification", section Top size). It is not part of
``make signoff``.

Not run: the kit's extra rules, which the sign-off command leaves out of a
release of over 10,000 cells; the gate-level simulation with timing.
