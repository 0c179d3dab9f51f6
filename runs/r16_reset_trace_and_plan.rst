r16: reset-net trace of release 1.3, and the plan of release 1.4
=================================================================

Release 1.4 is a metal-only change of release 1.3's routed top. This record
holds the measurement that decided its reset-net fix, on 1.3's layouts, and
the plan of the change as it was read in review (design review R52 to R59).
The corrections that the review brought are marked below. The results of 1.4
itself are in run r17.

Reset-net trace of release 1.3
------------------------------

``make reset-noise THREADS=4`` on the main build (both DEF files equal those
of run r15) ran in 65 s. The check and its bar are described in document
"Clock trees", section Coupling noise on the reset nets. The first version
of the check counted only the couplings that the extraction gives. After
review (R53) it also counts the neighbours beyond the minimum spacing, and
the figures in brackets below are that count's.

.. list-table::
   :header-rows: 1

   * - level
     - nets into set and reset pins
     - held to the bar
     - worst net
     - over half the bar
     - over the bar
   * - top
     - 1,222
     - 1,190
     - ``net17070``, 0.371 of the supply, 0.93 of the bar (0.416, 1.04)
     - 1 (8)
     - 0 (1)
   * - sector
     - 489
     - 473
     - ``net2568``, 0.114, 0.29 of the bar (0.139, 0.35)
     - 0 (0)
     - 0 (0)

The 32 and 16 nets not held to the bar are the spare flops' tie-low nets,
which rest at the asserted level with every other input of the flop tied.

The router's warning named ``net17053`` at 0.64 of the supply and counted
three more nets without naming them. ``net17053`` is 1,398 um of Metal5 in the
channel between sectors 1 and 2, driven by a ``sg13g2_buf_16``, with no wire of
its own layer at the minimum spacing. Its 175 fF are almost all to ground in
the extraction, and the first check gave it 0.000 (rank 1,161 of 1,190). It
runs 1,387 um beside ``net9231`` at 0.64 um, however, and the wider count
gives it 0.308, 0.77 of the bar (R53). The check holds it, and ``net17070``, as
required nets, so that a run that cannot find either fails.

``net17070`` is the one net that stands out::

   net17070   load_slew17087 (sg13g2_buf_8)   737 um   Cg 66.1 fF   Cc 98.8 fF   R 709 ohm
              peak 0.371, width 152 ps, bar 0.40, at core_reset_tree_9/A (sg13g2_buf_8)
       layers (um): Metal4:730 Metal3:6 Metal5:1
       net2880: 27.07 fF (16.4%), slew 86 ps, 235 um side by side on Metal4 at 0.21 um
       net17678: 18.36 fF (11.1%), slew 76 ps, 222 um side by side on Metal4 at 0.21 um
       net14553: 9.29 fF (5.6%), slew 105 ps, 80 um side by side on Metal4 at 0.21 um

It carries ``core_rst_n`` down the sector column into ``u_sector1``. Sixty
per cent of its capacitance is coupling to signal nets that run beside it at
the minimum spacing, and signal wires at 0.63 um on its other side add
11.2 fF in the wider count, and 486 of its 709 ohm of holding resistance is wire, so
a driver twice as strong would only bring it to 0.343. The cause is the long
parallel run at minimum spacing, and the fix is spacing.

An ngspice run of the extracted net with its own driver cell
(``make reset-noise-net``) gave 0.322 where the estimate gives 0.371, and
0.354 against 0.416 with the wider couplings. On five nets the estimate was
12 to 77% above ngspice.

Plan of release 1.4
-------------------

The change starts from 1.3's routed and repaired top
(``build/tas_top/eco/final.odb``) and may change only wires and vias. No cell
is added, removed, moved or resized, and the clock tree, SRAM lead, sector
views and port budgets stay 1.3's. The sector keeps 1.3's GDS, since no sector
net is near the bar.

ID
~~

``ID`` becomes 0x7A50_0104: bit 1 is cleared and bit 2 set when ``ID`` is
read. The read data are combinational from the address phase
(``tas_ahb_slave``). In 1.3's netlist ``_01483_`` is the ID select (a read
taken with word 0), and it enters the read gates of every bit that ``ID``
sets.

.. list-table::
   :header-rows: 1

   * - edit
     - cell and place (um)
     - what it does
   * - ``_14671_`` pin C1 from ``_01483_`` to ``tie_spare_inv_1_net``
     - ``sg13g2_a221oi_1`` at (1725.60, 52.92); the tie-low cell of
       ``spare_inv_1``, whose inverter stands at (1709.76, 52.92)
     - bit 1 no longer takes the ID select
   * - ``spare_mux2_0``: S and A1 on ``_01483_``, A0 on ``net6260``, X on
       the new net ``eco_id_rdata2``
     - ``sg13g2_mux2_1`` at (1642.56, 49.14)
     - passes a one while ``ID`` is read, else bit 2 as before
   * - ``output11887`` pin A from ``net6260`` to ``eco_id_rdata2``
     - the output buffer of ``ahb_rdata[2]`` at (1693.44, 30.24)
     - bit 2 leaves through the mux

Both spares are the nearest of their kind to the gates they serve. Neither is
a flop, and no scan chain changes. The mux's own tie net keeps its tie cell,
now without a load, so that no cell is removed. The read path gains one mux
delay on ``ahb_rdata[2]``, against a 20 ns register clock.

Reset net
~~~~~~~~~

``net17070`` is routed again under a rule of three times the minimum spacing
(``create_ndr -spacing *3``, ``assign_ndr``), held to Metal4 and Metal5, with
its old wire removed. Its driver and load stay. The first trial routed it
with no violation in 4 s: 785 um (Metal4 730, Metal5 54), 0.10 fF of coupling
in the extraction and a peak of 0.000. The plan said that every other wire
stays. In fact the router moved 27 neighbouring nets to clear the new
spacing, so the change routes 33 nets, which sign-off's goal now bounds
(R52).

The platform's extraction rules give a coupling term only at the minimum
spacing. Beyond it they put the whole lateral capacitance to ground, so the
first check could not see a neighbour at 0.63 um. On Metal4 the rules'
lateral capacitance to ground at 0.63 um exceeds that at 2.52 um by
2.9e-5 pF/um, a quarter of the 1.17e-4 pF/um of coupling at 0.21 um. The plan
estimated 0.14 of the supply from this. The check now counts such neighbours
from the routed wires, and gives 0.159, mostly from ``scan_in[12]`` at
0.63 um over 344 um, and its spacing test finds no other wire closer than
0.63 um beside the net (R55).

The trial route uses more vias, so its wire resistance rises from 486 to
829 ohm. The reset path into ``u_sector1`` is timed again with the fill at
both corners (setup, hold, recovery and removal) in run r17.

Bench
~~~~~

The bench is mended in the main tree, so 1.3's base and 1.4 run the same
bench (document "Verification", section Bench after release 1.3):

* the register port's power-up reset lasts 90 ns at any core period, and the
  first transfer after both resets holds ``ahb_resetn`` for at least 80 ns;
* both ``resets`` runs show a link going silent under ``LINK_TIMEOUT``'s
  default with 4,505-cycle gaps, and the same link kept live once 8,000 is
  written. The twelve runs stay twelve.

The patches of 1.4 (``eco/``) change ``ID`` in the RTL, the model and the
model's test, and point the bench at the cases that the patched generator
writes. The cases that read ``ID`` (``workload``, ``resets``, ``latency``)
read 0x7A50_0104 there.

Scan and resets
~~~~~~~~~~~~~~~

No flop, chain or scan port changes. The chains of 1.4 are counted again
from its netlist (``scripts/eco_chains.py``) and shifted through with the
top's flush bench, and the four-state reset runs on the patched sources. The
reset change is a wire of the core reset tree only, with the same repeaters
on both sides.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - what
     - check
   * - only wires and vias change, no cell, place or clock-tree sink
     - sign-off's frozen check and goals (``cells_*`` at 0), ``make
       mask-diff`` on the GDS
   * - ``ID`` and every other register
     - sign-off's equivalence of the patched RTL with the changed netlist,
       gate-level runs and the bench at both periods
   * - reset noise after the change
     - ``make reset-noise`` on 1.4's layout, with ``net17053`` and
       ``net17070`` required
   * - the reset path into ``u_sector1``
     - fill timing at both periods, flat timing, sign-off's slack (recovery
       and removal included)
