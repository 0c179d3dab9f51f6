r12: release 1.1, a metal-only change of the top
=================================================

Release 1.0 (commit ``5a06414``) fixed the base layers of the top. Release 1.1
changes three of its registers (document "Interface", section Release 1.1):
``ID`` reads 0x7A50_0101, ``LINK_TIMEOUT`` resets to 4096, and bit 31 of
``TRACK_LEVEL`` is a sticky full flag. The change is made on the released
routed top by ``flow/top/release_1_1.tcl`` (``make eco-top-1-1``), which only
moves pins between nets and routes the touched nets again. The sector is not
changed. The runs below were made on the main build, from the release 1.0
layouts of run r10, at commit ``af21ec9``, and again by ``make signoff`` from
a clean checkout of that commit (at the end).

Spares used
-----------

Places are the lower left corners in um, as in the DEF of both releases.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - place
     - function
   * - ``spare_nand2_1``
     - ``sg13g2_nand2_2``
     - 1808.16, 102.06
     - ID read: NAND of the word decode terms
   * - ``spare_inv_1``
     - ``sg13g2_inv_4``
     - 1699.20, 45.36
     - ID read: inverted read strobe
   * - ``spare_nor2_1``
     - ``sg13g2_nor2_2``
     - 1752.96, 105.84
     - ID read select
   * - ``spare_nor2_0``
     - ``sg13g2_nor2_2``
     - 1594.08, 52.92
     - ``ahb_rdata[0]`` OR the ID select, inverted
   * - ``spare_inv_3``
     - ``sg13g2_inv_2``
     - 1599.36, 105.84
     - drives the port buffer of ``ahb_rdata[0]``
   * - ``spare_inv_5``
     - ``sg13g2_inv_2``
     - 1595.52, 158.76
     - ``LINK_TIMEOUT[10]``, register port: D inverted
   * - ``spare_inv_2``
     - ``sg13g2_inv_2``
     - 1812.00, 41.58
     - ``LINK_TIMEOUT[10]``, register port: Q inverted for its loads
   * - ``spare_inv_7``
     - ``sg13g2_inv_4``
     - 1640.16, 207.90
     - ``LINK_TIMEOUT[12]``, register port: Q inverted for its loads
   * - ``spare_inv_8``
     - ``sg13g2_inv_2``
     - 1532.16, 211.68
     - ``LINK_TIMEOUT[12]``, core copy: D inverted
   * - ``spare_inv_9``
     - ``sg13g2_inv_2``
     - 1644.48, 264.60
     - ``LINK_TIMEOUT[12]``, core copy: Q inverted for the sectors' register
   * - ``spare_flop_8``
     - ``sg13g2_sdfrbpq_1``
     - 1648.80, 703.08
     - the full flag ``full_seen``
   * - ``spare_inv_25``
     - ``sg13g2_inv_4``
     - 1589.76, 699.30
     - flag inverted
   * - ``spare_nor2_15``
     - ``sg13g2_nor2_2``
     - 1652.64, 646.38
     - flag kept unless ``clear_counters``
   * - ``spare_nor2_18``
     - ``sg13g2_nor2_2``
     - 1585.92, 756.00
     - OR with ``track_level[10]``, inverted
   * - ``spare_inv_24``
     - ``sg13g2_inv_2``
     - 1541.76, 657.72
     - the flag's next state
   * - ``spare_nand2_15``
     - ``sg13g2_nand2_2``
     - 1699.20, 646.38
     - flag selected by the snapshot address of ``TRACK_LEVEL``
   * - ``spare_inv_6``
     - ``sg13g2_inv_2``
     - 1814.40, 211.68
     - holding register bit 31, old next state inverted
   * - ``spare_nand2_4``
     - ``sg13g2_nand2_2``
     - 1759.20, 211.68
     - holding register bit 31, new next state

Besides the spares, the stage moved the D pins of the four timeout flops,
the loads of their outputs and the D of ``sector_link_timeout[10]``, and left
the inverters ``_16862_`` and ``_24618_`` with their inputs and no load. The
new flop takes its clock from ``clknet_leaf_195_core_clk`` (four loads
before), its reset from ``net16530``, its scan enable from ``net16818``, and
sits in core chain 17 between ``link_select[7]`` and ``link_select[6]``
(1,381 flops, ``scripts/eco_chains.py``).

.. code-block:: text

   release 1.1: 64 pins moved, 18 nets created, 2 removed (_03681_, _11437_), 61 nets to route
   (detailed routing: no violation)
   release 1.1: 3 s

Nets and masks
--------------

The stage routed 61 nets again: the 43 that its edits connect and the 18
spare tie nets that lost their loads. Sign-off's frozen check counts 60 nets
rerouted, against a goal of at most 61, and no cell added, removed, moved or
resized. The mask comparison (``make mask-diff``) of the two top GDS files
finds every instance and child cell unchanged, and these layers of the top
cell changed:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes added
     - removed
     - XOR area (um2)
   * - Metal1, Via1
     - 25, 25
     - 27, 27
     - 2.9, 1.7
   * - Metal2, Via2
     - 304, 116
     - 176, 46
     - 211.3, 5.8
   * - Metal3, Via3
     - 328, 74
     - 98, 9
     - 320.6, 3.0
   * - Metal4, Via4
     - 175, 34
     - 20, 4
     - 394.5, 1.4
   * - Metal5
     - 66
     - 8
     - 280.5
   * - fill on Metal2 to Metal5
     - 380 to 5,365
     - 418 to 5,490
     - 1,319 to 12,016

The masks that change are therefore Metal1 to Metal5 and Via1 to Via4. Every
base layer (Activ, GatPoly, Cont, the implants and wells), TopVia1,
TopMetal1, TopVia2 and TopMetal2, and the fill of Activ, GatPoly, Metal1 and
the top metals are unchanged. The Activ and GatPoly fill is copied from
release 1.0, and the metal fill is placed again around the new wires.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r09, r10)
     - release 1.1
   * - setup, slow corner (sign-off)
     - +0.436 ns
     - +0.436 ns
   * - hold, fast corner (sign-off)
     - +0.033 ns
     - +0.033 ns
   * - flat timing, func slow setup and fast hold
     - +0.451, +0.033 ns
     - +0.448, +0.033 ns
   * - insertion delay, flat
     - 2.581 ns
     - 2.581 ns
   * - flat skew over flops and SRAM pins
     - 0.776 ns (16,539 pins)
     - 0.776 ns (16,540 pins)
   * - new sink ``spare_flop_8``, late arrival
     - 
     - 2.443 ns slow, 1.025 ns fast
   * - timing with fill, setup and hold
     - +0.067, +0.053 ns
     - +0.067, +0.053 ns
   * - power on the bench's workload
     - 77.41 mW
     - 77.42 mW
   * - IR drop of the top alone and together
     - 0.086%, 0.156%
     - 0.086%, 0.156%
   * - cell area of the top
     - 633,962 um2
     - 633,962 um2
   * - wire length of the top
     - 3,210,320 um
     - 3,215,060 um
   * - synthesized cells (``synth_cells``)
     - 19,045
     - 19,091
   * - spares left at the top
     - 296
     - 278
   * - scan chains, core chain 17
     - 21 chains, 1,380 flops
     - 21 chains, 1,381 flops
   * - mutants caught (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - gate-level simulation
     - 24 of 24
     - 24 of 24

The new sink's arrival lies inside the range of the other pins, so the flat
skew and its 24 ps of margin are unchanged. The flop on the same leaf,
``level[10]``, arrives 22 ps later than in 1.0 (2.440 ns), still within the
range. The flat setup slack moved by 3 ps.

Sign-off of 1.1
---------------

The whole run of ``signoff/tas_top_1_1.toml`` (``--out
build/release_1_1/tas_top/signoff/full``, six threads, 48 minutes beside
other runs) passed every check but ``drc``, which fails only on the six
density rows that stand pending for 1.1 with release 1.0's ``tool:``
reason, on the same windows as 1.0:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        48 of 48 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 9 items passed, 2843 s
           fail rule/AFil.g2, rule/M1Fil.h to rule/M5Fil.h [open: tool: ...]
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN tas_top_1_1 (not signed off): 31 passed; open: drc; not applicable: rebuilt, faults

The equivalence check proves the changed netlist equal to the patched RTL's
synthesis (``build/release_1_1/synth/tas_top.v``), and ``rtl`` to the patched
RTL. The goals hold no cell added, removed, moved or resized and 60 nets
rerouted against at most 61. The figures of 1.1 in ``runs/signoff.csv``
were recorded from runs of the groups function, logic, timing and layout
and of power with levels, on the same layout, and this run held all 18 to
them.

The release bars (``make release-1-1``, four threads, 47 minutes) then ran
on the same build and failed only on those rows, which a release does not
accept, so release 1.1 holds the top without sign-off as 1.0 does:

.. code-block:: text

   FAIL  drc          3 of 9 items passed, 2829 s
           fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ...
           fail rule/M1Fil.h to rule/M5Fil.h: 4 windows each
   SIGNOFF FAIL tas_top_1_1 (not signed off): 31 passed; failed: drc; not applicable: rebuilt, faults

Own checks of 1.1
-----------------

``make checks-1-1 scan-bad-1-1 eco-chains-bad mask-diff-bad`` on the 1.1
tree (seven minutes) passed every check, and every bad case failed or
stopped as it must:

.. code-block:: text

   FLAT TIMING PASS: setup func slow PASS (0.448 ns), hold func slow PASS (0.115 ns), setup func fast PASS (2.264 ns),
     hold func fast PASS (0.033 ns), setup shift slow PASS (5.856 ns), hold shift slow PASS (0.115 ns),
     setup shift fast PASS (6.910 ns), hold shift fast PASS (0.033 ns)
   pass  insertion delay 2.581 ns, limit 5.1 at slow
   pass  flat skew 0.776 ns, limit 0.8 at slow
   PASS  sector and top together 0.156%, at most 3.0%
   FILL TIMING PASS: 24 sessions, worst with fill setup 0.067 ns, hold 0.053 ns
   DENSITY WINDOWS PASS: 26 flagged windows meet their limits inside the outline
   PASS  chain 17 (scan_in[17] to scan_out[17], core_clk, 1381 flops)
   21 passed, 0 failed
   PASS  after the register-port reset alone: ... every control output known
   both shift checks fail on the broken netlists, as they must
   the chain count stops on a cut chain, as it must
   the mask comparison fails or stops on every bad case, as it must

The scan shift runs on the routed netlist of 1.1 without fill cells and
diodes, with the chain lengths that ``scripts/eco_chains.py`` counts in it.
``make handoff-1-1 handoff-check-1-1`` wrote the views of 1.1 into
``build/handoff/release_1_1`` with their manifest, and read them back at the
three corners (1,362 signal pins, ``READ VIEWS PASS`` at each).

The clean run
-------------

``make signoff`` ran from a clean checkout of ``af21ec9`` with eight threads
and took 2 hours 28 minutes (7.5 GB at most), beside the runs above. It
rebuilt release 1.0 from synthesis and made release 1.1 on it. The DEF files
of both releases equal those of the main build byte for byte (release 1.0's
also equals run r10's), and the mask comparison passed again.

.. code-block:: text

   SIGNOFF PASS tas_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN tas_top (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN tas_top_1_1 (not signed off): 31 passed; open: drc; not applicable: rebuilt, faults
   PASS  record       17 of 17, 18 of 18 and 18 of 18 items passed

Every own check of both releases passed there, with the bad cases of 1.1,
and both hand-offs were written and read back at three corners. The release
bars of 1.1 were not run again on that build; they ran on the main build
above, whose layouts are the same.

Not checked
-----------

* The bench shows the core copy's new ``LINK_TIMEOUT`` default at no port:
  the core replaces it with the register port's value before any ready
  rises (document "Verification", section Release 1.1).
* The stricter antenna deck was not run on the GDS of 1.1.
