r18: release 1.4 from one clean ``make signoff``, and its release bars
=======================================================================

Run r17 built release 1.4 in two parts (a clean ``make signoff`` that stopped
at 1.4's verdicts, continued with ``make signoff-1-4``) and did not run the
release bars of 1.4's tops. Run r18 does both from one clean checkout.

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean checkout
of ``80ed550``, with an empty build folder, for 98 min 49 s without a stop
and ended with exit 0. It built and signed off release 1.3's base with every
own check, made the 1.4 change, its GDS and mask comparison, ran both 1.4
sign-offs, the own checks of 1.4 at both periods and both hand-offs.
``make release THREADS=8`` then ran on that build.

Repeatability
-------------

The routed DEF files of 1.3's sector, 1.3's top and 1.4's changed top are
equal byte for byte to those of run r17's build. The figures that
``--record`` wrote into ``runs/signoff.csv`` for the six configurations are
equal to those committed from run r17: the file did not change. 1.4's
hand-off names the same layout database (its hash) as the main build's of
run r17, with the same Liberty views and SDC and a SPEF equal but for its
date line; the sector's three Liberty views are equal byte for byte.

Sign-off
--------

::

   SIGNOFF PASS tas_sector_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tas_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN tas_top_150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top_1_4 (not signed off): 30 passed; open: drc; not applicable: rebuilt, faults, record
   SIGNOFF OPEN tas_top_150_1_4 (not signed off): 30 passed; open: drc; not applicable: rebuilt, faults, record

In both 1.4 tops: frozen 7 of 7, goals 8 of 8, equiv 6 of 6, rtl 6 of 6,
gatesim 24 of 24, mutants 2 of 2, lvs 11 of 11. ``drc`` is open on AFil.g2
(6 windows) and M1Fil.h to M5Fil.h (4 windows each) alone, the rows that
``signoff/pending`` holds with their ``tool:`` reason; ``make
density-windows`` holds all 26 flagged windows to their limits inside the L
(lowest 30.80%, M2Fil.h).

Release bars
------------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``tas_sector_150``, ``tas_sector``
     - ``SIGNOFF PASS``, 30 passed each
   * - ``tas_top_150``, ``tas_top`` (1.3)
     - ``SIGNOFF FAIL``, 30 passed each, ``drc`` failed on the six density
       rows alone (a release bar takes no pending row)
   * - ``tas_top_150_1_4``, ``tas_top_1_4``
     - ``SIGNOFF FAIL``, 31 passed each (frozen 7 of 7, goals 8 of 8, record
       18 of 18), ``drc`` failed on the same six density rows alone

Own checks
----------

The same figures as run r17, at both periods:

* Flat timing, 6.66 ns: setup +0.486 ns, hold +0.090 ns (fast corner), on
  1.3 and 1.4; 7.52 ns: +1.346 and +0.090 ns.
* Clock report: insertion 2.644 ns, flat skew 0.567 ns against the 0.70 ns
  aim, 36 of 36 SRAM clock pins; hold buffers 0.87% of the top, 2.34% of
  each sector.
* Fill timing, 24 sessions: worst with the fill +0.145/+0.058 ns on 1.4
  (+0.172/+0.058 on 1.3) at 6.66 ns, +1.005/+0.058 at 7.52 ns.
* IR split 0.074, 0.136 and 0.210% (3 passed); four-state reset 3 of 3;
  scan shift 4 of 4 sector chains and 21 of 21 top chains on 1.4's netlist.
* Reset noise: 1.3's top fails on ``net17070`` at 1.04 of the bar, as
  known; 1.4's top passes, 1,190 nets under the bar, worst ``net17053`` at
  0.77 of it, 7 over half of it, the spacing beside ``net17070`` kept
  (nearest 0.63 um on Metal4, 0.64 um on Metal5); the sector's worst
  ``net2568`` at 0.35. The nine bad inputs fail or stop.
* Mask comparison: only Metal1 to Metal5, Via1 to Via4 and the metal fill
  change, with the shape counts of run r17.
* Hand-off: 26 files for 1.3 and 14 for 1.4, each with a manifest, read back
  at the slow, typical and fast corners.

The partitions' timing views
----------------------------

Each corner's timing view of the sector and of the top is written in a
session of its own (``flow/sector/timing_view.tcl``,
``flow/top/timing_view.tcl``), so the fast view does not carry the slow
corner's delays. Read from this build's sector views, the clock-to-output of
the first registered output (``close_overflow``) at the smallest load and
slew is 2.188 ns in the slow view, 1.392 ns in the typical and 0.935 ns in
the fast one.

What failed on the way
----------------------

* The first ``make release`` ran the four bars of 1.3's configurations, then
  both of 1.4's tops stopped with no space left on the device: earlier
  builds of this machine filled the disk. They were removed, and ``make -j2
  release-tas_top_150_1_4 release-tas_top_1_4 THREADS=8`` ran the two bars
  again in the same build (33 min 37 s side by side).

Open
----

* The tops' density rows (``tool:``): no release holds the top signed off.
* Seven reset nets of 1.4 lie between 0.50 and 0.77 of the noise bar.
* The items listed as open in the README.
