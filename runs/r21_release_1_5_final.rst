r21: release 1.5, the final uninterrupted ``make signoff`` and ``make release``
==============================================================================

Run r20 built release 1.5 from a clean checkout of ``8ae0089`` but was
continued once after a fix to the noise check's bad-case builder, and the
power goal entered ``signoff/tas_top_150.toml`` after it. This run is the
release's final one: one uninterrupted ``make signoff`` from a clean checkout
of the commit that holds every file of the release, then ``make release`` on
that build. Run r20 keeps the release's study, the before-and-after tables
and what failed on the way; this record gives the final run and its verdicts.

The run
-------

* ``git clone`` of ``0f8cf4b`` into an empty folder, ``build/`` a link to an
  empty folder.
* ``make signoff THREADS=8 SIGNOFF_RECORD=--record``: exit 0 in 57 min 8 s
  (3,428 s), with no stop and no edit. It built both levels from synthesis to
  filled GDS, signed off all four configurations, ran the own checks at both
  periods, the reset-noise check with its bad inputs, the hand-off and its
  read-back at three corners.
* ``make release THREADS=8`` on that build: 35 min 32 s (2,132 s); it exits 2, since the tops' bars fail on the density rows below.
* ``make antenna-strict`` on the same GDS: 31 rules, no marker on the sector's or the top's GDS (19 min 19 s).

Every layout file of the run equals run r20's byte for byte (``cmp`` of the
floorplan, placement, tree, global-route and final DEFs of both levels), and
``--record`` wrote the same 16 figures to ``runs/signoff.csv`` that r20 had
put there, so that file did not change. The layout figures of run r20 (slack
by path, clock tree, power split, reset noise) are therefore this build's as
well; the lines below were read from this run's own logs.

Sign-off
--------

::

   SIGNOFF PASS tas_sector_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS tas_sector: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN tas_top_150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The tops' ``drc`` is open on AFil.g2 and M1Fil.h to M5Fil.h alone, the six
rows in ``signoff/pending`` with the ``tool:`` reason of release 1.4. The
rows were tried again with this machine's sign-off command (version 1.6d):
the deck still flags windows at (2000, 2000), (2000, 2400) and (2000,
2484.14) um and others that reach into the notch (5 for AFil.g2, 4 or 5 for
each metal), and ``make density-windows`` holds all 26 flagged windows to
their limits inside the L. The goals of ``tas_top_150`` pass, ``power_mw``
at 73.604 mW against at most 80.4.

Release bars (``make release``):

::

   SIGNOFF PASS tas_sector_150: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tas_sector: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF FAIL tas_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL tas_top_150 (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The tops' bars fail on the same six density rows alone, since a release bar
takes no pending row; ``record`` passes 18 of 18 items and ``goals`` 4 of 4
(``tas_top_150``) and 3 of 3 (``tas_top``), as in run r20.

Figures of the run
------------------

From sign-off's figures (``runs/signoff.csv``) and the own checks' logs:

.. list-table::
   :header-rows: 1

   * - figure
     - 6.66 ns (150 MHz grade)
     - 7.52 ns (133 MHz grade)
   * - power on the workload, chip and a sector
     - 73.604 and 11.516 mW (goal at most 80.4)
     - 66.918 and 10.442 mW
   * - setup, sector, top, flat
     - +0.322, +0.313, +0.331 ns
     - +1.182, +1.173, +1.191 ns
   * - hold, sector, top, flat (fast corner)
     - +0.087, +0.085, +0.065 ns
     - the same
   * - with the fill grounded, setup and hold
     - +0.158, +0.062 ns
     - +1.018, +0.062 ns
   * - insertion delay, flat skew (aim 0.70 ns)
     - 2.706, 0.575 ns
     - one tree
   * - IR drop, sector, top, together
     - 0.067%, 0.096%, 0.163%
     - 
   * - reset noise, worst share of the bar (at most 0.50)
     - sector 0.34, top 0.23
     - one layout
   * - cells of synthesis, sector and top
     - 12,558 and 18,925
     - the same
   * - hits and photons a cycle
     - 4.0 and 1.845
     - 4.0 and 1.845

Own checks, all passing: flat timing and fill timing at both periods, the
clock report with the 0.70 ns aim, density windows, scan shift through the
sector's 4 and the top's 21 chains, the four-state reset after each reset
alone, the IR split, the reset-noise check at half the bar (and every bad
input failing or stopping), the hand-off of 26 files read back at the slow,
typical and fast corners. ``runs/r21_signoff_excerpt.txt`` holds the lines.

The timing views are written one corner a session (``flow/sector/timing_view.tcl``
and ``flow/top/timing_view.tcl``, one run each for slow, typical and fast);
in this build the sector's fast view gives ``close_overflow`` a clock to
output of 0.852 ns against 2.052 ns in the slow view, so the fast view
carries the fast delays.

Not run again
-------------

* ``make power-idle`` and ``make power-study`` were not run again: the
  layouts and the activity are r20's, whose figures stand (idle 25.88 mW,
  3.87 mW a sector).
* Nothing else was left out. Sign-off's mutant and coverage checks ran in
  this run with r20's results: sector 27 of 30 and 19 of 20 caught, top 30 of
  30 and 20 of 20; coverage sector 100% of lines and 98.6% of branches, top
  99.8% and 99.5%. The three sector survivors that run r20 lists stay open.
