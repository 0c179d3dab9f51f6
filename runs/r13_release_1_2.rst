r13: release 1.2, a base-layer revision
========================================

Release 1.2 opens every mask again. It takes release 1.1's function into the
RTL (``ID`` reads 0x7A50_0102), places the SRAM clock pins 0.3 ns ahead of
the registers instead of 0.5 ns, and makes every stage of the layout time
itself on sign-off's parasitics. The spares are tied off again at their
planned count, 152 a sector and 296 at the top. Releases 1.0 and 1.1 are
rebuilt from a checkout of ``af21ec9``.

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean checkout
of ``91779ec`` (the flow of this release) and took 43 minutes 43 seconds, at
6.7 GB at most, with exit status 0. Both DEF files equal those of the main
build byte for byte. ``make release`` then ran on that build. The README names
the commit that holds this record and ``runs/signoff.csv``; that commit
changes documents only.

Sign-off
--------

::

   SIGNOFF PASS tas_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   OPEN  drc          3 of 9 items passed, 1403 s
           fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (1600.00, 2400.00) ...
           fail rule/M1Fil.h: 4 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...' at (2000.00, 2000.00) ...
           (M2Fil.h to M5Fil.h the same, 4 windows each)

The record check was not applicable, since this run wrote the figures. The
top is open only on the six density rules that stand in ``signoff/pending``
with their ``tool:`` reason. They were run again here, on the deck of the
installed command, and flagged the same windows as on release 1.0. ``make
density-windows`` holds all 26 flagged windows to their limits inside the L
(``DENSITY WINDOWS PASS``, lowest 31.51% on Metal4).

Before and after
----------------

Release 1.0 is run r09, whose layouts r10 released. Slack is sign-off's own,
at the slow corner unless a line says otherwise; the clock figures are the
flat clock report's.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r09)
     - 1.2 (r13)
   * - setup, sector and top
     - +0.851, +0.436 ns
     - +0.833, +0.673 ns
   * - hold, sector and top
     - +0.064, +0.033 ns
     - +0.038, +0.083 ns
   * - flat timing, func setup and hold
     - +0.451, +0.033 ns
     - +0.700, +0.076 ns
   * - setup and hold with the fill grounded
     - +0.067, +0.053 ns
     - +0.409, +0.041 ns
   * - insertion delay, slow and fast
     - 2.581, 1.137 ns
     - 2.460, 1.044 ns
   * - flat skew, slow and fast
     - 0.776, 0.375 ns
     - 0.535, 0.256 ns
   * - earliest and latest pin, slow
     - top SRAM 1.805 ns, sector flop 2.581 ns
     - top SRAM 1.925 ns, top flop 2.460 ns
   * - SRAM lead, sector and top
     - 0.500, 0.519 ns
     - 0.241, 0.299 ns
   * - register spread, each sector and top
     - 0.304, 0.371 ns
     - 0.231, 0.343 ns
   * - top SRAM pins
     - 1.805 to 1.907 ns
     - 1.925 to 1.995 ns
   * - store and track-buffer reads, setup
     - +1.121, +0.981 ns
     - +1.050, +0.880 ns
   * - hold buffers, sector and top
     - 1.92%, 0.89%
     - 1.99%, 1.16%
   * - IR drop, sector, top and together
     - 0.069%, 0.086%, 0.156%
     - 0.053%, 0.104%, 0.158%
   * - cell area, sector and top
     - 307,379, 633,962 um2
     - 314,171, 648,615 um2
   * - power on the workload
     - 77.41 mW (12.77 a sector)
     - 79.87 mW (13.22 a sector)

Three figures fell. The sector's hold fell from +0.064 to +0.038 ns at the
fast corner, on the input ``win_next_start[7]`` into its register, a port
path whose budget counts from the registers' mean arrival. Hold repair works
to a 0.1 ns margin on the global routes and the routed sector repairs no
hold; the path was not examined further. The hold with fill fell from +0.053
to +0.041 ns on the same path. The sector's setup fell by 18 ps with the new
layout. Power rose by 3%, with 2.2% more cell area and 2.5% more wire in the
sector; the split was not analysed further.

Extraction
----------

Up to release 1.1 the flow estimated and extracted with the platform's RC
file, whose cuts have 2 ohm where the kit's LEF and sign-off have 20, and one
set of values for both corners. From this release every stage uses the kit's
cut resistances and sign-off's capacitance factors (1.12 at slow, 0.88 at
fast), and every extraction is sign-off's own (OpenRCX in OpenROAD on a DEF
of the layout).

The first layout of this release extracted with the router's own extractor
and the kit's cuts. On the top it put the registers' mean 0.124 ns after
sign-off's and its setup 0.12 ns short: the router's extractor gives the
top's clock trunk nets 20% to 25% more capacitance than OpenRCX with the same
rules (0.094 against 0.078 pF on the root net) and the same resistance. In
the sector the two agreed within 7 ps. The flow's extraction was therefore
moved to OpenROAD.

``make rc-compare`` times each routed database four ways at each corner:
with the router's extractor on the platform's RC (the basis of releases 1.0
and 1.1), with the router's extractor on the kit's cuts, with the flow's
extraction, and on sign-off's parasitics of the same layout.

.. list-table::
   :header-rows: 1

   * - level, corner
     - parasitics
     - setup (ns)
     - hold (ns)
     - registers (ns)
     - spread (ns)
     - SRAM lead (ns)
   * - sector, slow
     - platform RC
     - 0.904
     - 0.234
     - 1.171 to 1.389
     - 0.218
     - 0.259
   * - 
     - router, kit cuts
     - 0.770
     - 0.240
     - 1.241 to 1.477
     - 0.236
     - 0.245
   * - 
     - flow (1.2)
     - 0.833
     - 0.240
     - 1.234 to 1.465
     - 0.231
     - 0.241
   * - 
     - sign-off
     - 0.833
     - 0.240
     - 1.234 to 1.465
     - 0.231
     - 0.241
   * - sector, fast
     - platform RC
     - 2.259
     - 0.061
     - 0.515 to 0.598
     - 0.082
     - 0.101
   * - 
     - flow (1.2) and sign-off
     - 2.286
     - 0.062
     - 0.537 to 0.626
     - 0.089
     - 0.086
   * - top, slow
     - platform RC
     - 0.623
     - 0.253
     - 2.070 to 2.381
     - 0.311
     - 0.296
   * - 
     - router, kit cuts
     - 0.489
     - 0.246
     - 2.221 to 2.570
     - 0.349
     - 0.307
   * - 
     - flow (1.2) and sign-off
     - 0.574
     - 0.248
     - 2.118 to 2.460
     - 0.343
     - 0.299
   * - top, fast
     - platform RC
     - 2.370
     - 0.083
     - 0.878 to 1.027
     - 0.149
     - 0.128
   * - 
     - router, kit cuts
     - 2.374
     - 0.084
     - 0.918 to 1.087
     - 0.170
     - 0.136
   * - 
     - flow (1.2) and sign-off
     - 2.395
     - 0.083
     - 0.877 to 1.044
     - 0.167
     - 0.133

The flow's figures equal sign-off's to the picosecond at both corners on both
levels, so the aim of 20 ps is met. The platform's RC, on which releases 1.0
and 1.1 were built, reads the registers 48 to 63 ps early at the slow corner
and the setup up to 0.07 ns optimistic. The top's setup here (0.574 ns) is
that of the comparison's own session, which reads the SDC once; sign-off's run
gives +0.673 ns on the same parasitics.

SRAM lead
---------

The lead was derived again from r09's SRAM paths (document "Clock trees",
section SRAM lead): the store reads had +1.121 ns and the track-buffer reads
+0.981 ns of setup at the slow corner, the SRAM inputs +0.23 and +0.06 ns of
hold at the slow and fast corners, and the skew was the lead plus 0.276 ns.
A lead of 0.3 ns met the 0.70 ns aim with 0.1 ns left for a new layout and
kept 0.4 ns of setup on every read beyond the fill's cost. A reviewer with no
part in the plan read it before the layout work (document "Design review",
R27 to R32); four of the six findings changed the plan or the flow.

The layout reached the plan but for 8 ps: the latest top register stands
0.208 ns after the top's mean, against 0.2 ns. The sector's SRAM pins lead by
0.241 ns, since the trim could not make them earlier than the fastest driver
allowed; a smaller lead only narrows the skew.

What failed on the way
----------------------

* With the lead at 0.3 ns and the router's extraction on the kit's cuts, the
  first full pass gave a flat skew of 0.493 ns, but sign-off failed the
  sector's slew on the scan enable of two clock gates (0.854 ns against
  0.75 ns): a ``sg13g2_buf_1`` drove 0.13 pF of wire that the global routes
  had underestimated. The routed sector now repairs the design rules on its
  extraction, in the same pass as the SRAM trim.
* The second pass gave 0.534 ns, with the top's SRAM pins over 0.201 ns: the
  balance on the global routes takes whole buffers, and one SRAM stayed 41 ps
  early. The top's ECO now trims its SRAM clock buffers as the sector's route
  stage does, which gave 0.495 ns.
* The router's extractor then showed the 0.12 ns offset above, and the flow
  moved to OpenRCX. The layout changed with it: the tree now balances on the
  right wires, the top's SRAMs land on their target lead of 0.3 ns instead of
  0.26 ns, and the skew is 0.535 ns. A later lead would have narrowed the
  skew, but only because the pins missed their target.
* The first version of the OpenROAD extraction wrote its DEF under the name of
  the stage's own DEF and deleted it, so the sector's GDS step found no
  ``final.def``. The temporary DEF has a name of its own now.
* The stricter antenna run wrote its report relative to the GDS's folder and
  failed. It now takes an absolute path.

The reviewer's first finding, that the top balances each sector pin on the
view's latest register, showed only 0.036 to 0.060 ns of offset on the final
layout, against 0.05 ns in the plan, and was left.

Own checks
----------

All ran in the same ``make signoff`` and passed:

* scan shift through 4 sector chains (686 and 687 flops) and 21 top chains
  (16 through the sectors, 4 of 1,380 flops, and 169 on ``ahb_clk``);
* the four-state reset, 3 of 3;
* the IR split, 0.053%, 0.104% and 0.158% against 2%, 1% and 3%;
* flat timing (``FLAT TIMING PASS``) and the flat clock report (``CLOCK REPORT
  PASS``, the 0.70 ns aim included); the excerpt is
  ``runs/r13_clock_report_excerpt.txt``;
* timing with the fill grounded (``FILL TIMING PASS``, 24 sessions);
* the density windows (``DENSITY WINDOWS PASS``);
* the hand-off (``HAND-OFF PASS``, 22 files) and its read-back at three
  corners (``READ VIEWS PASS`` at slow, typ and fast).

The stricter antenna deck (``make antenna-strict``) ran on the main build's
GDS of both levels, whose DEF files equal this run's: 31 rules and no marker
on the sector, none on the top with its sectors. The GDS of release 1.1 was
not at hand in any build on this machine, so the deck was not run on it.

Release bars
------------

``make release THREADS=8`` ran on the same build in 25 minutes 49 seconds::

   signoff run signoff/tas_sector.toml --release
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tas_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tas_top.toml --release
   FAIL  drc          3 of 9 items passed, 1302 s
           fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio ...' ...
           (M1Fil.h to M5Fil.h, 4 windows each)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL tas_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The sector is released signed off. The top is released without sign-off, as
in 1.0 and 1.1: a release does not accept the pending density rows, and they
are its only failures. The record check held every figure of both levels to
``runs/signoff.csv`` as this run's ``make signoff`` wrote it.
