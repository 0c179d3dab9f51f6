r15: release 1.3, the 150 MHz grade
===================================

Release 1.3 lays both levels out again from synthesis and closes them at
6.66 ns (150 MHz), on release 1.2's outline, notch, partitions and SRAMs. One
GDS is then signed off under the limits of both grades: ``tas_sector_150``
and ``tas_top_150`` at 6.66 ns, ``tas_sector`` and ``tas_top`` at 7.52 ns.
The function is 1.2's; the one RTL change (run r14) takes the link event
registers off the event counters' carry chains.

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean checkout
of ``524dd28`` (the flow of this release) and took 45 minutes 38 seconds,
with exit status 0. Both DEF files equal those of the main build byte for
byte. ``make release`` then ran on that build. The README names the commit
that holds this record and ``runs/signoff.csv``; that commit changes
documents only.

Sign-off
--------

::

   SIGNOFF PASS tas_sector_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tas_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN tas_top_150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   OPEN  drc          3 of 9 items passed, 1237 s
           fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (1600.00, 2400.00) ...
           fail rule/M1Fil.h: 4 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...' at (2000.00, 2000.00) ...
           (M2Fil.h to M5Fil.h the same, 4 windows each)

The record check was not applicable, since the run wrote the figures. Both
tops are open only on the six density rules that stand in ``signoff/pending``
with their ``tool:`` reason, on the same windows as releases 1.0 to 1.2. They
were run again with the installed command (signoff 1.6d) and flagged again.
``make density-windows`` holds every flagged window to its limit inside the L.

The release bars (``make release`` on the same build, 22 minutes 20 seconds,
four runs side by side) pass both sectors with 30 checks, the record check
included (17 of 17), and fail both tops only on these six density rows, with
30 checks passed and the record check 18 of 18. The tops are released without
sign-off, as 1.0 to 1.2 were.

Before and after
----------------

Sign-off's slack at the slow corner unless stated; clock figures from the
flat clock report. Release 1.2 is run r13.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 at 7.52 ns
     - 1.3 at 6.66 ns
     - 1.3 at 7.52 ns
   * - setup, sector and top
     - +0.833, +0.673 ns
     - +0.494, +0.466 ns
     - +1.354, +1.326 ns
   * - hold (fast corner), sector and top
     - +0.038, +0.083 ns
     - +0.049, +0.074 ns
     - +0.049, +0.074 ns
   * - flat timing, func setup and hold
     - +0.700, +0.076 ns
     - +0.486, +0.090 ns
     - +1.346, +0.090 ns
   * - with the fill, setup and hold, worst of sector, top and flat
     - +0.409, +0.041 ns (router's extraction)
     - +0.172, +0.058 ns
     - +1.032, +0.058 ns
   * - insertion delay, slow corner
     - 2.460 ns
     - 2.644 ns
     - 2.644 ns
   * - flat skew, slow and fast
     - 0.535, 0.256 ns
     - 0.567, 0.275 ns
     - same tree
   * - hold buffers, sector and top
     - 1.99%, 1.16%
     - 2.34%, 0.87%
     - same layout
   * - cell area, sector and top
     - 314,171, 648,615 um2
     - 319,458, 645,930 um2
     - same layout
   * - IR drop, sector, top, together
     - 0.053, 0.104, 0.158%
     - 0.074, 0.136, 0.210%
     - 0.066, 0.120%
   * - power on the workload, chip
     - 79.87 mW
     - 87.29 mW
     - 79.08 mW

The die areas are 1.2's (919,153 and 7,585,060 um2): the sector's core keeps
1.2's width and the top's outline and notch are unchanged.

Path classes before and after
-----------------------------

At placement with ideal clocks (run r14) and on the routed layouts of this
release (``make paths-final``: the flow's extraction, which equals sign-off's,
propagated clocks, before the top's ECO), at 6.66 ns, slow corner:

.. list-table::
   :header-rows: 1

   * - class
     - placement, first pass
     - routed, r15
     - fix
   * - top, counter events
     - -1.728 ns, 69 failing
     - +0.857 ns
     - constant increment of the one-bit counters (RTL)
   * - top, photon output (``pho_ready`` into the queues)
     - -0.056 ns
     - +0.466 ns
     - setup repair margin 0.20 ns
   * - top, track-buffer reads
     - -0.049 ns
     - +0.681 ns
     - SRAM lead 0.4 ns
   * - top, reset into the sectors
     - +0.741 ns
     - +0.594 ns
     - reset-tree repeaters resized (with the fill it had failed)
   * - top, counters, count to count
     - +0.208 ns
     - +0.650 ns
     - setup repair margin
   * - top, window control and broadcast
     - +0.245 ns
     - +0.734 ns
     - setup repair margin
   * - top, output-buffer reads
     - +0.170 ns
     - +0.771 ns
     - SRAM lead
   * - sector, merge into matcher
     - +0.284 ns
     - +0.585 ns
     - setup repair margin 0.25 ns
   * - sector, store reads
     - +0.429 ns
     - +0.676 ns
     - none
   * - sector, input ports
     - +0.623 ns
     - +0.483 ns
     - none

Every class has more than the fill's cost of its level. The worst path with
the fill is the reset into sector 0's synchronizer, +0.172 ns flat
(``make fill-timing``).

Timing with the fill
--------------------

From this release the fill is extracted as sign-off extracts (OpenRCX on a
DEF of the layout with the fill on the ground net). On release 1.2's layouts
this gives a fill cost of 0.205 ns (sector), 0.198 ns (top) and 0.175 ns
(flat), against 0.222, 0.181 and 0.119 ns from the router's extractor. On the
first layout of this release the reset to sector 0's synchronizer lost
0.43 ns to the fill and failed by 0.047 ns at the top and 0.059 ns flat::

   0.143    7.307 ^ load_slew17085/X (sg13g2_buf_16)
   0.462    7.769 ^ load_slew17086/X (sg13g2_buf_2)
   0.219    7.989 ^ core_reset_tree_4/X (sg13g2_buf_8)
   0.597    8.585 ^ u_sector0/hold6390/X (sg13g2_dlygate4sd3_1)
   ...
   -0.059   slack (VIOLATED)

The reset tree is kept from timing repair, so the repeaters that design-rule
repair had strung on it at the smallest size stayed there. 217 of them are now
resized to ``sg13g2_buf_8`` before the tree is kept (commit ``0050e5d``), and
the path keeps +0.172 ns with the fill.

.. list-table::
   :header-rows: 1

   * - func, slow corner
     - without fill
     - with fill
   * - sector
     - +0.494 ns
     - +0.473 ns
   * - top
     - +0.467 ns
     - +0.184 ns
   * - flat
     - +0.486 ns
     - +0.172 ns

Carried over from release 1.2
-----------------------------

Sector hold on the boundary. The sector's worst hold at the fast corner is now
the input ``cfg_link_enable[7]`` at +0.049 ns (on r13 it was
``win_next_start[7]`` at +0.038 ns). The sector's constraints give every input
a minimum delay of 0 ns from the registers' mean arrival, so the path is the
input buffer alone against a capture flop 0.085 ns after the mean. At the top
the launching flop adds its clock to output: flat, the same path keeps
+0.172 ns in ``u_sector0`` and +0.375 to +0.757 ns in the others, and
``win_next_start[7]`` keeps +0.378 to +0.643 ns (``make flat-paths``)::

   0.924 ^ sector_link_enable[7]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   1.084 v sector_link_enable[7]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   1.173 v u_sector0/input4784/X (sg13g2_buf_2)
   1.181 v u_sector0/cfg_link_enable_q[7]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   1.092 ^ u_sector0/cfg_link_enable_q[7]$_DFF_PP0_/CLK, uncertainty 0.050, CRPR -0.031, hold 0.102
   0.172   slack (MET)

The path stands: its margin at sign-off is the budget's pessimism, a zero
delay outside, and the flat layout keeps at least 0.17 ns.

Power. By the power report's groups, on the bench's workload, from the whole
sign-off runs of each grade (``scripts/power_table.py``; the sector rows are
one sector, and the top's rows its own cells and SRAMs):

::

   level     group       1.2, 7.52 ns  1.3, 7.52 ns  1.3, 6.66 ns
   sector    clock tree          3.95          3.61          4.03
   sector    registers           6.85          6.83          7.58
   sector    logic               1.83          2.00          2.18
   sector    SRAMs               0.60          0.59          0.64
   sector    each sector         13.22         13.04         14.44
   top       clock tree          7.97          7.87          8.79
   top       registers           9.54          9.52         10.56
   top       logic               2.69          2.75          3.01
   top       SRAMs               6.79          6.78          7.19
   top       total              26.99         26.93         29.55
   chip      total              79.87         79.08         87.29

From 1.1 to 1.2 the chip rose from 77.41 to 79.87 mW: each sector from 12.77
to 13.22 mW (1.82 mW for four) and the top's own logic and SRAMs from 26.35
to 26.99 mW. Release 1.1's runs held no split by group, and no build of 1.1
is left on this machine, so the rise is placed by level only. At 7.52 ns
release 1.3 takes 79.08 mW; at 6.66 ns it takes 87.29 mW, 10.4% more for
12.9% more clock, since leakage and part of the SRAMs' power do not follow
the clock.

Fill timing on sign-off's extraction: above. Plan and layout: the register
window and the skew aim hold; the SRAM windows are widened where the trim's
strongest driver stops (document "Clock trees", section SRAM lead at 6.66 ns).

Mutants and function
--------------------

The bench and the cases are those of ``a89e274``. Every configuration's bench
passed, at 6.66 ns in the 150 MHz ones and at 7.52 ns in the others (top 16
of 16 runs, sector 15 of 15, gate-level 24 of 24 each), with 4.0 hits and
1.845 photons a cycle. Coverage is unchanged: top 99.81% of lines and 99.19%
of branches, sector 100% and 97.33%. The equivalence check of each level
passed (6 of 6 items).

The mutant draw on the changed RTL caught 30 of 30 and 20 of 20 at the top,
and 30 of 30 and 19 of 20 in the sector, whose survivor is still mutant 109
(bit 1 of a link's silence count held at 0 where it saturates). Mutant 9, a
link counter's gate enable stuck at 1, survived up to 1.2 because a counter
without a step added 0. The one-bit counters now add a constant 1, so a gate
held open miscounts, and the ``overflow`` run catches it. The counter changed
to close the timing of run r14, not for the mutant.

The stricter antenna deck (``make antenna-strict``) found no marker on the
sector's GDS or the top's (31 rules each), run on the main build, whose DEF
files equal this build's.

What failed on the way
----------------------

* The first sector was floorplanned at the width that synthesis at 6.66 ns
  asked for, 6.24 um wider, which moved the top's outline; the width is now
  fixed at 1.2's (run r14).
* The first top failed fill timing on the reset into sector 0 (above).
* The router warns of nets ahead of set or reset pins that switching
  neighbours could move by a large share of the supply: 4 nets
  at the top's ECO, 10 before the reset repeaters were resized. Sign-off makes
  no such check, and the nets were not traced.
* The SRAM macro's cycle time at 6.66 ns is checked by no tool: its Liberty
  has a minimum pulse width and no minimum period (design review R44).
