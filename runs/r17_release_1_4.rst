r17: release 1.4, a metal-only change of 1.3's top
==================================================

Release 1.4 changes only the metal and via layers of release 1.3's top: ``ID``
reads 0x7A50_0104, and the reset net ``net17070``, over the noise bar on 1.3,
is routed again at three times the minimum spacing. The plan and the trace
that decided it are run r16.

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean checkout
of ``3ad7775`` for 69 min 18 s. It rebuilt and signed off release 1.3 with
every own check, made the 1.4 change, its GDS and mask comparison, and ran
both 1.4 sign-offs. These ended ``SIGNOFF FAIL`` on the six density rules
alone, because ``signoff/pending`` named them only for 1.3's configurations,
and make stopped there. Commit ``a42202d`` adds the same six rows, with the
same ``tool:`` reason, for the 1.4 names. ``make signoff-1-4`` then ran in the
same build at ``a42202d`` (29 min 27 s, exit 0): every stage before it was
found unchanged, both 1.4 sign-offs ran again, then the own checks at both
periods and the hand-off. Both of 1.3's DEF files equal those of run r15 byte
for byte. ``make release`` ran on that build; its first half ran the bars of
1.3's four configurations, and its second half, 1.4's two tops, did not run
because make stopped on 1.3's expected failures (the recipe now runs both).

Sign-off
--------

::

   SIGNOFF PASS tas_sector_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tas_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN tas_top_150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top_150_1_4 (not signed off): 30 passed; open: drc; not applicable: rebuilt, faults, record
   SIGNOFF OPEN tas_top_1_4 (not signed off): 30 passed; open: drc; not applicable: rebuilt, faults, record
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed      (cells added, removed, resized, moved 0; nets rerouted 33 of 33)
   PASS  equiv        6 of 6 items passed      (1.4's resynthesised RTL against the changed netlist)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed

The tops are open only on AFil.g2 and M1Fil.h to M5Fil.h, on 1.3's windows,
which ``make density-windows`` holds to their limits inside the L (26
windows, both releases). Release bars on the same build: both sectors
``SIGNOFF PASS`` (30 passed each), 1.3's tops ``SIGNOFF FAIL`` on these rows
alone (30 passed each). The bars of 1.4's tops were not run.

The change
----------

.. list-table::
   :header-rows: 1

   * - edit
     - cell, place (um)
   * - ``_14671_`` C1 from the ID select ``_01483_`` to ``tie_spare_inv_1_net``
       (bit 1 cleared on an ``ID`` read)
     - ``sg13g2_a221oi_1`` at (1725.60, 52.92); tie cell of ``spare_inv_1``
   * - ``spare_mux2_0``: S and A1 on ``_01483_``, A0 on ``net6260``, X on
       ``eco_id_rdata2`` into ``output11887`` (bit 2 set on an ``ID`` read)
     - ``sg13g2_mux2_1`` at (1642.56, 49.14)
   * - ``net17070`` routed again under ``create_ndr -spacing *3``, on Metal4
       and Metal5
     - driver ``load_slew17087``, load ``core_reset_tree_9`` (into
       ``u_sector1``)

No spare used is a flop, so no chain changes: the 21 chains are counted
again from 1.4's netlist with ``--same`` and shifted through (21 passed).
The change routes 33 nets: the six it edits (``_01483_``, ``net6260``,
``eco_id_rdata2``, ``tie_spare_inv_1_net``, ``tie_spare_mux2_0_net``,
``net17070``) and 27 neighbours that the router moved to clear the new
spacing: ``_00164_ _00197_ _00359_ core_reset_tree_10_net net11808 net14641
net14891 net15062 net16614 net17069 net17460 net17609 net17664 net17724
net17768 net17803 net18152 net18180 net18398 net19330 net2883 net2996 net8253
net8272 net9071 net9404 scan_in[12]``.

Masks
-----

``make mask-diff`` (1.4 against 1.3, top cell): every base layer, all 105,752
instances and all 248 child cells unchanged. Changed, as shapes added and
removed: Metal1 3/3, Via1 3/3, Metal2 62/32, Via2 29/10, Metal3 107/35, Via3
30/8, Metal4 220/59, Via4 31/9, Metal5 60/17, and the metal fill on Metal2 to
Metal5, placed again around the new wires. TopMetal1, TopMetal2 and every
fill of Activ and GatPoly are unchanged. ``make mask-diff-bad`` fails on an
added Activ shape and a moved instance and stops on an unknown layer and a
missing file. The sector's GDS is 1.3's.

Reset nets
----------

``make reset-noise`` (excerpt in ``r17_reset_noise_excerpt.txt``), judged
with the neighbours beyond the minimum spacing counted, bar 0.40 of the
supply:

.. list-table::
   :header-rows: 1

   * - net
     - 1.3
     - 1.4
   * - ``net17070``, 737 um then 785 um, Metal4
     - 0.416 (1.04 of the bar), 98.8 fF extracted and 11.2 fF beyond
     - 0.159 (0.40), no wire nearer than 0.63 um
   * - ``net17053``, the router's named net
     - 0.308 (0.77)
     - 0.308 (0.77)
   * - nets over half the bar, over the bar
     - 8, 1
     - 7, 0
   * - sector, worst
     - ``net2568``, 0.139 (0.35)
     - the same GDS

In ngspice ``net17070`` of 1.3 reaches 0.354 (0.88 of the bar) with the wider
couplings. ``make reset-noise-bad`` fails or stops on all nine bad inputs,
the spacing case included.

Before and after
----------------

Sign-off's figures at the slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3, 6.66 ns
     - 1.4, 6.66 ns
     - 1.3, 7.52 ns
     - 1.4, 7.52 ns
   * - setup, top
     - +0.466 ns
     - +0.466 ns
     - +1.326 ns
     - +1.326 ns
   * - hold, top
     - +0.074 ns
     - +0.074 ns
     - +0.074 ns
     - +0.074 ns
   * - flat setup, hold
     - +0.486, +0.090 ns
     - +0.486, +0.090 ns
     - +1.346, +0.090 ns
     - +1.346, +0.090 ns
   * - worst with the fill, setup and hold
     - +0.172, +0.058 ns
     - +0.145, +0.058 ns
     - +1.032, +0.058 ns
     - +1.005, +0.058 ns
   * - insertion delay, flat skew
     - 2.644, 0.567 ns
     - 2.644, 0.567 ns
     - one tree
     - one tree
   * - IR drop, sector, top, together
     - 0.074, 0.136, 0.210%
     - the same
     - 0.066, 0.120%
     - the same
   * - power
     - 87.35 mW
     - 87.35 mW
     - 79.08 mW
     - 79.08 mW
   * - synthesised cells of the top
     - 19,085
     - 18,860
     - 
     - 

Recovery and removal into the sectors' reset synchronizers, flat with the
fill (``make flat-paths`` on the fill sessions' inputs):

.. list-table::
   :header-rows: 1

   * - endpoint
     - recovery, slow, 1.3
     - 1.4
     - removal, fast, 1.3
     - 1.4
   * - ``u_sector0/u_reset_sync.stage``
     - +0.173 ns
     - +0.145 ns
     - +2.194 ns
     - +2.208 ns
   * - ``u_sector1/u_reset_sync.stage`` (``net17070``)
     - +0.978 ns
     - +0.991 ns
     - +1.836 ns
     - +1.843 ns
   * - ``u_sector2``, ``u_sector3``
     - +0.537, +2.732 ns
     - the same
     - +2.037, +1.071 ns
     - the same

The reset into ``u_sector0`` loses 27 ps: ``load_slew16988``'s net keeps its
wires, but with the fill placed again around its rerouted neighbours it
carries 0.224 pF against 0.193. The paths were taken from the main build,
whose DEF files equal this build's.

Own checks
----------

At both periods on 1.4's tree: flat timing, the clock report with the 0.70 ns
aim, fill timing, density windows, IR split (3 passed), scan shift through 21
chains, four-state reset 3/3 on the patched sources, the reset-noise check
with the spacing test, and the hand-off (14 files with a manifest, read back
at three corners). ``make scan-bad-1-4``, ``make eco-chains-bad`` and ``make
mask-diff-bad`` fail as they must. The stricter antenna deck found 0 markers
in 31 rules on 1.4's top GDS, run on the main build's GDS, which the mask
comparison finds equal on every layer to this build's.

What failed on the way
----------------------

* A first trial of both 1.4 sign-offs side by side, while other jobs ran,
  was killed by the machine running out of memory.
* The first check counted only the extraction's couplings and passed 1.3.
  Review found the rules' blind spot beyond the minimum spacing (design
  review R53, R54), and the judged figure put 1.3's ``net17070`` over the
  bar.
* The router moved 27 neighbours, which the plan had not foreseen (R52).
* The first clean run stopped at 1.4's verdicts for want of pending rows.

Open
----

* The release bars of 1.4's two tops were not run.
* Seven nets of 1.4 stay between 0.50 and 0.77 of the noise bar.
* The tops' density rows (``tool:``), as in releases 1.0 to 1.3.
