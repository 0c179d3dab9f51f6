Clock trees
===========

``core_clk`` reaches every register of the chip through two trees in series.
The top's tree runs from the pin at the south edge to the top's registers, its
SRAMs and the clock pin of each sector, and each sector's own tree runs from
that pin to the sector's registers and SRAMs. ``ahb_clk`` has a small tree of
its own in the east column. The Specification (section Clocking plan) sets the
targets, which this note holds the layouts to.

All arrivals below are late ones at the slow corner (1.08 V, 125 C), with the
5% derate, from the router's own extraction of the routed layout unless a line
says otherwise. From release 1.2 on, every stage of both levels estimates and
extracts wires as sign-off does: with the kit's cut resistances (20 ohm a cut
on ``Via1`` to ``Via4``, 4 and 2.2 ohm on ``TopVia1`` and ``TopVia2``) and
with the capacitance raised by 12% at the slow corner and lowered by 12% at
the fast one. Releases 1.0 and 1.1 used the platform's 2 ohm a cut and one set
of values for both corners.

SRAM lead
---------

The SRAM clock pins are clocked ahead of the registers' mean arrival at the
slow corner, by the lead L. A larger lead gives the SRAM read paths more time
and the SRAM inputs more hold, and costs the flat skew the same amount. L was
0.5 ns up to release 1.1. For release 1.2 we derive it again from the SRAM
paths of run r09 (flat timing on sign-off's parasitics, release 1.0's layout),
at both levels. Every slack moves by the change of L at the slow corner, and
by about 0.42 times that at the fast corner (the sector's lead of 0.500 ns
slow was 0.208 ns fast on r09).

.. list-table::
   :header-rows: 1

   * - SRAM paths on r09
     - slack at L = 0.5 ns
     - change per 0.1 ns less L
     - slack at L = 0.3 ns *(estimate)*
   * - sector store reads (``store_read``), setup slow
     - +1.121
     - -0.10
     - +0.92
   * - top track-buffer reads to the window broadcast
       (``track_buffer_read``), setup slow
     - +0.981
     - -0.10
     - +0.71 to +0.78
   * - store and track-buffer reads, hold fast
     - +1.582, +1.562
     - +0.04
     - +1.67, +1.65
   * - SRAM inputs of the sector, hold slow and fast
     - +0.23, +0.06
     - -0.10, -0.04
     - +0.03, -0.02, before repair
   * - SRAM inputs, setup slow
     - about 6 ns
     - +0.10
     - about 6.2 ns

The lead is bounded from three sides:

* Skew. The flat skew is the latest register less the earliest SRAM pin. On
  r09 the skew was 0.776 ns at a lead of 0.5 ns: the latest register stood
  0.226 ns after the mean of all registers (2.581 against 2.355 ns), and the
  top's SRAM pins led by 0.519 ns on average, their earliest 0.031 ns more.
  With those spreads the skew is L + 0.276 ns. To meet the 0.70 ns aim with
  0.1 ns of it left for a layout that differs from r09, L must be 0.32 ns or
  less.
* Read paths. They lose what L loses. The earliest top SRAM led by 0.573 ns
  on r09, so at L = 0.3 ns the track-buffer reads keep +0.71 ns or more at
  the slow corner, more than the 0.31 ns that the metal fill adds to the
  longest wires (``make fill-timing``).
* SRAM input hold. By the Specification's estimate (section SRAM input hold)
  ``DIN`` needs 1.02 ns of hold at the slow corner and one
  ``sg13g2_dlygate4sd3_1`` gives 0.61 ns. At L = 0.3 ns a ``DIN`` pin at the
  nominal clock positions lacks 0.47 ns, which one delay cell covers. At the
  ends of the SRAM band and the register window it takes two, whatever the
  lead below 0.5 ns, so the lead is not bounded from this side. Up to two
  cells on each of about 48 pins a macro cost about 2.5% of the top's cell
  area, within its 10%.

We take L = 0.3 ns at both levels (``sram_clock_lead`` in each level's
settings). It meets the skew bound with 0.02 ns to spare at r09's spreads, and
keeps 0.4 ns of setup on every SRAM read path beyond what the fill takes. The
registers are then held to T - 0.2 to T + 0.2 ns on sign-off's parasitics,
each sector's to 0.15 ns of its mean, and the SRAM pins to T - 0.3 ns within
0.05 ns (document "Specification", section Targets and skew plan), which
gives 0.60 ns of skew by plan. The lead costs the SRAM inputs 0.2 ns of hold
at the slow corner and about 0.08 ns at the fast one, and hold repair adds it
back. The hold cells that this takes are in section Hold buffers.

SRAM lead at 6.66 ns
~~~~~~~~~~~~~~~~~~~~

Release 1.3 closes the same layouts at 6.66 ns, so every setup slack of run
r13 falls by 0.86 ns. We derive L again from r13's sign-off figures before
layout, at the slow corner:

.. list-table::
   :header-rows: 1

   * - r13, L at the top 0.299 ns, in the sector 0.241 ns
     - at 7.52 ns
     - at 6.66 ns, same L
     - at 6.66 ns, top L = 0.4 ns
   * - top track-buffer and output-buffer reads
     - +0.880
     - +0.020
     - +0.12
   * - sector store reads
     - +1.050
     - +0.190
     - +0.19 (sector L unchanged)
   * - flat skew (aim 0.70, limit 0.8 ns)
     - 0.535
     - 0.535
     - about 0.64

* Skew. On r13 the flat skew was the top's lead plus 0.236 ns: the latest
  register stood 0.208 ns after the top's mean and the earliest top SRAM
  0.028 ns ahead of the others. The 0.70 ns aim therefore bounds the top's
  lead at 0.46 ns. We keep 0.06 ns of that for a layout that differs from
  r13, which gives L = 0.40 ns at the top and a skew of about 0.64 ns.
* Read paths. The track-buffer and output-buffer reads are bound by the
  macro's clock to output (about 5.6 ns with its derate) and land in flops
  beside the pins, so the lead is their only lever in layout. At L = 0.40 ns
  they keep about +0.12 ns before fill. Release 1.2's rule, a reserve of
  0.31 ns for the fill on the longest wires, would need L = 0.59 ns and a
  skew of about 0.83 ns, over the limit. We give up that rule for these
  paths: the read lands within a few tens of microns of the macro's pins,
  and the fill's cost is measured on the path itself (``make fill-timing``)
  instead of taken from the longest wires. If the measured cost exceeds the
  slack, the read moves to two cycles in the RTL, since each bank is read at
  most every fourth cycle.
* Sector. The store reads keep +0.19 ns at the sector's present lead, and a
  larger lead would put the sector's SRAMs ahead of the top's and widen the
  skew, so the sector keeps L = 0.3 ns.
* SRAM input hold. A larger lead gives the SRAM inputs more hold, so the top's
  SRAM inputs need fewer hold cells than at 0.3 ns. The inputs' setup keeps
  about 5 ns.

The plan at 6.66 ns is then: the registers within T - 0.2 to T + 0.25 ns of
the top's mean T, since the latest register of r13 stood 0.208 ns after it
with the trees unchanged; each sector's registers within 0.15 ns of their own
mean; the top's SRAM pins at T - 0.4 ns within 0.05 ns, and the sector's at
their mean less 0.3 ns. This gives 0.70 ns of skew by plan, the aim. The
sector's minimum and maximum latency in its views do not change with the
period, since the sector's tree is unchanged.

How the trees are built
-----------------------

Both levels build their trees the same way, after global placement:

* Every pin that a tie cell holds gets a tie cell of its own beside it. Global
  placement had strung buffers and inverters behind the tie cells as if those
  nets switched, and the later repairs took them for constants with no slew,
  so that sign-off found 160 register reset pins of the sector at up to
  1.48 ns against the 0.75 ns limit.
* The SRAM clock pins are taken off the clock, so that the tree builder
  balances the registers alone.
* The tree builder clusters at most 8 sinks under a buffer, since the
  library's fanout limit of 8 holds for clock nets too, and uses
  ``sg13g2_buf_2`` to ``sg13g2_buf_16`` with a ``sg13g2_buf_16`` at the root.
  Its skew is bounded to 0.15 ns, since without a bound it spends skew on
  timing.
* Each SRAM then gets an ``sg13g2_buf_8`` that drives both of its clock pins.
  The buffer stands beside a tap of the clock's own tree, never behind a
  clock gate, and drives the wire to the SRAM. Of the taps within 700 um that
  can take one more load, the twelve nearest by a first guess are tried and
  the one that brings the SRAM closest to the registers' mean less the lead
  is kept. In the sector this is only a first aim, which the routed sector
  corrects (section SRAM lead of the sector).
* The constraints are read again with the tree built, so that the port
  budgets count from the registers' mean arrival. Design rules, setup and
  hold (0.1 ns margin) are repaired with slow and fast views loaded together.
  Design rules are repaired with ``scan_en`` and ``test_mode`` free, since
  under case analysis their nets count as constants and get no buffers.

At the top, each sector's clock pin is a sink whose latency is the one that
the sector's slow view states (``max_clock_tree_path``), so the tree reaches
the sector pins that much earlier than the top's own registers.

Sector
------

.. list-table::
   :header-rows: 1

   * - sinks
     - after the tree
     - routed
   * - 2,746 registers
     - 1.305 to 1.450 ns, mean 1.372 ns
     - 1.234 to 1.465 ns, mean 1.324 ns
   * - 4 SRAM clock pins
     - 1.048 to 1.068 ns
     - 1.073 to 1.092 ns

The figures are run r13's at the slow corner. The routed column is the
layout's own extraction, which from release 1.2 on is sign-off's, so the flat
clock report gives the same figures. The registers lie within 0.15 ns of
their mean after the tree and within 0.23 ns of each other once routed. The
tree has 40 clock gates at its leaves and is balanced through them.

SRAM lead of the sector
~~~~~~~~~~~~~~~~~~~~~~~

The sector's SRAM pins must lead its registers' mean arrival by the lead.
The tap of each SRAM's clock buffer is chosen on placement estimates, and the
registers' mean falls by about 0.05 ns from the tree to the routed sector, so
we trim the SRAM clock buffers on the routed sector, after detailed routing
and before fill. Each SRAM's buffer is resized to the size from
``sg13g2_buf_2`` to ``sg13g2_buf_16`` that brings its pins closest to the
registers' mean less the lead, with the slew at the pins at most 0.16 ns at
the slow corner (sign-off allows 0.15 ns at typical). Where no size lands
within 15 ps, a buffer of ``sg13g2_buf_1`` to ``sg13g2_buf_16`` ahead of the
SRAM's buffer is tried as well. Only the new and resized buffers move, and
only their nets are routed again. Up to release 1.1 the trim was the only
step that timed the sector on the kit's cut resistances, which put 35 ps more
on the registers than the platform's 2 ohm a cut.

On run r13 the tap left both SRAMs late, and the fastest driver still left
them 29 to 36 ps after their target::

    sram trim: registers' mean arrival 1.322 ns, SRAM target 1.022 ns
    sram trim: sram_clock_u_photon_store_g_sram_0_u_sram_u_macro sg13g2_buf_8 -> sg13g2_buf_16 after a sg13g2_buf_8, ... at 1.058 ns, slew 0.156 ns
    sram trim: sram_clock_u_photon_store_g_sram_1_u_sram_u_macro sg13g2_buf_8 -> sg13g2_buf_16 after a sg13g2_buf_8, ... at 1.051 ns, slew 0.144 ns

The same pass then repairs the design rules on the extraction, with the mode
ports free. On the first layout of release 1.2 a ``sg13g2_buf_1`` on the
scan enable of two clock gates drove 0.13 pF of wire, and sign-off found
0.854 ns of slew at their ``SCE`` pins against 0.75 ns. On r13 the trim and
the repair changed 11 cells, and the SRAM pins came out at 1.073 to
1.092 ns, a lead of 0.241 ns. A smaller lead only narrows the skew, and it
costs the SRAM inputs hold, which sign-off finds at +0.038 ns on the sector.

Sector views
~~~~~~~~~~~~

The views are written from the routed sector with its clock propagated and its
extracted wires, each corner in its own session, so they state the clock
latency from the ``core_clk`` pin. The minimum belongs to the SRAM clock pins
and the maximum to the latest register. From release 1.2 on each view reads
the extraction scaled for its corner as sign-off scales it (1.12 at slow,
0.88 at fast), with the kit's cut resistances, without derates, at the
smallest clock slew of the tables.

.. list-table::
   :header-rows: 1

   * - view
     - minimum latency (SRAMs)
     - maximum latency (latest register)
     - release 1.0 and 1.1 (r09)
   * - slow, 1.08 V, 125 C
     - 0.96 ns
     - 1.33 ns
     - 0.69 to 1.27 ns
   * - typical, 1.20 V, 25 C
     - 0.62 ns
     - 0.84 ns
     - 0.45 to 0.84 ns
   * - fast, 1.32 V, -40 C
     - 0.43 ns
     - 0.57 ns
     - 0.31 to 0.59 ns

These are run r13's views. The minimum rose by 0.27 ns at the slow corner with
the smaller lead, and the maximum by 0.06 ns with the kit's cuts and the
corner factor. Chip integration must take them again (document "Integration
notes").

The views are written in functional mode for the reset (``test_mode`` at 0).
With ``test_mode`` free, the scan bypass of the sector's reset synchronizer
took ``core_rst_n`` straight to every register's reset and showed up in the
view as a setup time of 3.9 ns at the pin, which failed the top's reset path
by 0.41 ns in functional mode. That bypass is timed in the sector's own shift
mode.

Top
---

.. list-table::
   :header-rows: 1

   * - sinks
     - after the tree
     - on the global routes
     - routed, before the ECO
   * - 5,520 ``core_clk`` registers
     - 2.407 to 2.576 ns, mean 2.488 ns
     - 2.035 to 2.407 ns, mean 2.180 ns
     - 2.118 to 2.461 ns, mean 2.252 ns
   * - 20 SRAM clock pins
     - 2.102 to 2.213 ns
     - 1.837 to 1.924 ns
     - 1.924 to 2.019 ns

The figures are run r13's, on the layout's own estimates and extraction. Each
sector's clock pin is a sink whose latency is the sector's slow view's
maximum, and the SRAM target counts only the ``core_clk`` registers. Up to
release 1.1 it averaged in the 168 ``ahb_clk`` registers as well and came out
0.065 ns early (document "Design review", R28). The placement estimates read
the tree 0.3 ns later than the global routes, and these 0.07 ns earlier than
the extraction.

The sector pins drift apart through global routing and its repairs, so they are
balanced again on the global routes. Each pin earlier than the latest one gets
a buffer in front of it, of the size that brings it closest to the latest, and
each SRAM whose pins arrive more than the lead ahead of the ``core_clk``
registers' mean gets one ahead of its own clock buffer. Every size from
``sg13g2_buf_1`` to ``sg13g2_buf_16`` is tried on the global routes and taken
out again, and the chosen buffers are then routed in one incremental round.
On r13 no sector pin took a buffer, and six of the ten SRAMs took one.

A whole buffer adds about 0.1 ns at the slow corner, which is coarser than
the spread it is meant to remove. The ECO on the routed top therefore trims
both kinds of pin once more on the extraction:

* the sector pins, by resizing every buffer whose fanout cone holds nothing
  but sector clock pins, to the combination of ``sg13g2_buf_2`` to
  ``sg13g2_buf_16`` that brings the group closest to the latest pin, with the
  slew at a sector pin under 0.12 ns, since the sector's latency follows that
  slew. On r13 the pins went from 0.888 to 0.931 ns to 0.895 to 0.931 ns;
* the SRAM pins, from release 1.2 on, by the sector's trim above. On r13 it
  took the twenty pins to 1.925 to 1.999 ns, against a target of 1.950 ns,
  resizing four buffers.

Only the resized and new cells move, and only their nets are routed again.

Flat figures
~~~~~~~~~~~~

Flat timing across both levels on sign-off's parasitics (document "Flat
timing", run r13) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r13, slow
     - r13, fast
     - r09, slow
   * - insertion delay, latest register
     - 5.1 ns at most
     - 2.460 ns
     - 1.044 ns
     - 2.581 ns
   * - flat skew, registers and SRAM clock pins
     - 0.8 ns limit, 0.70 ns aim
     - 0.535 ns
     - 0.256 ns
     - 0.776 ns
   * - earliest pin
     -
     - 1.925 ns, a top SRAM of ``u_track_buffer``
     - 0.788 ns
     - 1.805 ns, a top SRAM
   * - top registers (5,520)
     - T +- 0.2 ns
     - 2.118 to 2.460 ns, mean 2.252 ns
     - 0.877 to 1.044 ns
     - 2.154 to 2.525 ns
   * - top SRAM pins (20)
     - T - 0.3 ns +- 0.05 ns
     - 1.925 to 1.995 ns, lead 0.299 ns
     - 0.788 to 0.846 ns
     - 1.805 to 1.907 ns, lead 0.519 ns
   * - sector registers, mean of ``u_sector0`` to ``u_sector3``
     - T +- 0.05 ns
     - 2.216, 2.211, 2.192, 2.204 ns
     - 0.947, 0.944, 0.941, 0.941 ns
     - 2.358, 2.332, 2.341, 2.340 ns
   * - sector registers, spread within a sector
     - 0.3 ns
     - 0.231 ns
     - 0.089 ns
     - 0.304 ns
   * - sector SRAM pins ahead of their registers' mean
     - 0.3 ns
     - 0.241 ns
     - 0.086 ns
     - 0.500 ns

The skew fell from 0.776 to 0.535 ns, which leaves 0.165 ns to the aim and
0.265 ns to the limit. The earliest pin is a top SRAM at the planned lead and
the latest a top register, 0.208 ns after the top's mean, so the skew is the
plan's upper register bound plus the lead. The sectors' registers spread over
0.231 ns on sign-off's parasitics, against 0.304 ns on r09, now that their
tree is built and repaired on the same parasitics, and their means lie 0.036
to 0.060 ns before the top's (document "Design review", R27).

Reset trees
-----------

The core reset behind ``u_core_reset`` and the register-port reset behind
``u_ahb_reset_sync`` are not clocks, but each reaches every register of its
domain, so they get a tree of their own right after the clock tree. The
buffers that placement repair had put on them are removed and their loads
are split in halves by place, two ways above 3,000 um of half-perimeter, four
ways down to 600 um and eight ways below, with ``sg13g2_buf_16`` at the nodes
and ``sg13g2_buf_8`` at the leaves. Design-rule repair then puts repeaters on
the long wires across the sector column, and the whole tree is set
dont-touch, so that timing repair leaves it alone. Without that, timing repair
had strung chains of up to six ``sg13g2_buf_1`` on the reset of the far
registers.

.. list-table::
   :header-rows: 1

   * - reset
     - loads
     - buffers
     - worst recovery slack, slow corner
   * - core
     - 5,489
     - 1,625
     - +2.09 ns (was +1.43 ns)
   * - register port
     - 89
     - 27
     - 

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - level
     - delay and hold cells, r13
     - share of cell area, r13
     - r09
     - limit
   * - sector
     - 6,238 um2
     - 1.99%
     - 1.92%
     - 8%
   * - top
     - 7,544 um2
     - 1.16%
     - 0.89%
     - 10%

Delay and hold cells are the cells that hold repair added, and every
``sg13g2_dlygate*`` cell, since delay cells serve hold alone. The figures are
the flat clock report's. The smaller lead cost the top 1,879 um2 more
(0.27 points), well inside the two cells an SRAM data pin that the
Specification budgets.

Open
----

* The core reset still passes through 12 tree levels and the repeaters on the
  wires to the west strip (4.0 ns from the synchronizer's output to the
  farthest register), where eight levels would do.
* The latest top register stands 0.208 ns after the top's mean, 8 ps past the
  plan's window.
