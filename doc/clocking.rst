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
     - 1.260 to 1.368 ns, mean 1.320 ns
     - 1.204 to 1.403 ns, mean 1.283 ns
   * - 4 SRAM clock pins
     - 0.791 to 0.794 ns
     - 0.792 to 0.809 ns

The figures are run r09's, at the slow corner on the layout's own extraction.
The registers lie within 0.2 ns of each other, inside the 0.25 ns window. The
tree has 40 clock gates at its leaves and is balanced through them. The routed
column is the layout's own extraction, on which the SRAM pins lead by only
0.48 ns. The lead is set on the kit's via resistance instead, as described
below.

SRAM lead of the sector
~~~~~~~~~~~~~~~~~~~~~~~

The sector's SRAM pins must lead its registers' mean arrival by the lead, as
measured by the flat clock report on sign-off's parasitics at the slow corner.
Aiming at it on the clock tree alone left the routed sector at 0.559 ns, for
three reasons:

* The tap is chosen on placement estimates, and the best tap landed the two
  SRAMs 14 and 23 ps early (a lead of 0.52 ns).
* The platform's RC file sets 2 ohm per via cut, where the kit's LEF and
  sign-off's extraction have 20 ohm (4 and 2.2 ohm on the top vias). The
  registers' leaf nets reach their pins through many more vias than the one
  SRAM clock net does, so the kit's cuts put 35 ps more on the registers than
  on the SRAM pins, which the layout's own extraction misses.
* Sign-off times the slow corner with the capacitance of its extraction
  raised by 12%, which adds about 8 ps.

We therefore trim the SRAM clock buffers on the routed sector, after detailed
routing and before fill. The sector is extracted with the kit's cut
resistances, and each SRAM's buffer is resized to the size from
``sg13g2_buf_2`` to ``sg13g2_buf_16`` that brings its pins closest to the
registers' mean less the lead, with the slew at the pins at most 0.16 ns at the
slow corner (sign-off allows 0.15 ns at typical). A step of one size moves an
SRAM by about 45 ps, and on the layout with the spare cells the size that
reached the lead broke the slew limit. Where no size lands within 15 ps, a
buffer of ``sg13g2_buf_1`` to ``sg13g2_buf_16`` ahead of the SRAM's buffer adds
the delay, so that the driver keeps a sharp edge. Only the new and resized
buffers move, and only their nets are routed again. The layout's own
extraction, which the views are written from, keeps the platform's cut
resistances, since the top's tree and timing use them too.

On run r09 both SRAMs took a buffer ahead::

    sram trim: registers' mean arrival 1.317 ns, SRAM target 0.817 ns
    sram trim: sram_clock_u_photon_store_g_sram_0_u_sram_u_macro sg13g2_buf_8 -> sg13g2_buf_16 after a sg13g2_buf_8, ... at 0.813 ns, slew 0.072 ns
    sram trim: sram_clock_u_photon_store_g_sram_1_u_sram_u_macro sg13g2_buf_8 -> sg13g2_buf_16 after a sg13g2_buf_16, ... at 0.824 ns, slew 0.078 ns

On sign-off's parasitics, before (r04) and after (r09):

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r09
   * - SRAM lead in the flat clock report, slow
     - 0.559 ns
     - 0.500 ns
   * - SRAM read paths, setup slack, slow and fast
     - +1.23, +5.15 ns
     - +1.12, +5.10 ns
   * - SRAM inputs, hold slack, slow and fast
     - +0.25, +0.09 ns
     - +0.23, +0.06 ns

The SRAM read paths paid about 0.1 ns at the slow corner, within the sector's
setup slack (+0.667 ns on r04, +0.851 ns on r09), and neither level's worst
path runs through an SRAM.

Sector views
~~~~~~~~~~~~

The views are written from the routed sector with its clock propagated and its
extracted wires, each corner in its own session, so they state the clock
latency from the ``core_clk`` pin. The minimum belongs to the SRAM clock pins
and the maximum to the latest register. Both are the router's nominal
extraction, without derates, at the smallest clock slew of the tables.

.. list-table::
   :header-rows: 1

   * - view
     - minimum latency (SRAMs)
     - maximum latency (latest register)
   * - slow, 1.08 V, 125 C
     - 0.69 ns
     - 1.27 ns
   * - typical, 1.20 V, 25 C
     - 0.45 ns
     - 0.84 ns
   * - fast, 1.32 V, -40 C
     - 0.31 ns
     - 0.59 ns

These are run r09's views. On r04 they stated 0.51 to 1.11 ns at the slow
corner. The sector's tree is later by about 0.16 ns since the rebuild with the
spare cells, and the SRAM minimum follows it with the trim.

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
     - routed, after the ECO (flat, r08)
   * - 5,519 ``core_clk`` registers
     - 2.538 to 2.733 ns, mean 2.625 ns
     - 2.379 to 2.710 ns, mean 2.561 ns
   * - 20 SRAM clock pins
     - 2.015 to 2.087 ns
     - 2.003 to 2.095 ns
   * - sector clock pins 0 to 3
     - 
     - 1.355, 1.355, 1.361, 1.363 ns
   * - 168 ``ahb_clk`` registers
     - 0.437 to 0.443 ns
     - mean 0.419 ns (sign-off)

The sector pins' figures in the last column are the router's nominal
extraction, as the ECO saw them; the others come from flat timing on the
parasitics of sign-off.

The sector pins drift apart through global routing and its repairs, so they are
balanced again on the global routes. Each pin earlier than the latest one gets
a buffer in front of it, of the size that brings it closest to the latest, and
each SRAM whose pins arrive more than the lead ahead of the ``core_clk``
registers' mean gets one ahead of its own clock buffer. Every size from
``sg13g2_buf_1`` to ``sg13g2_buf_16`` is tried on the global routes and taken
out again, and the chosen buffers are then routed in one incremental round.

A whole buffer adds about 0.1 ns at the slow corner, which is coarser than the
spread it is meant to remove, and the global routes misjudge the sector pins by
up to 0.08 ns. On r07, ``u_sector2`` and ``u_sector3`` took a buffer each and
then arrived 0.06 ns after the other two. The ECO on the routed top therefore
trims the pins once more on the extracted wires. Every buffer whose fanout cone
holds nothing but sector clock pins is a candidate (two shared buffers and a
leaf buffer each above ``u_sector0`` and ``u_sector1``, the leaf buffer of
each of the other two), and every combination of ``sg13g2_buf_2`` to ``sg13g2_buf_16`` on them is
timed. The one that brings the group closest to the latest pin is kept, as
long as the slew at a sector pin stays under 0.12 ns, since the sector's
latency follows that slew. On r08 the buffer two levels above ``u_sector0``
and ``u_sector1`` went from ``sg13g2_buf_16`` to ``sg13g2_buf_4`` and the one
below it from ``sg13g2_buf_8`` to ``sg13g2_buf_16``, which moved both pins from
1.300 to 1.355 ns. Only the resized cells moved, and only their nets were
routed again.

Flat figures
~~~~~~~~~~~~

Flat timing across both levels (document "Flat timing", run r08) gives:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - flat, slow corner
   * - insertion delay, latest register
     - 5.1 ns at most
     - 2.581 ns (a register of ``u_sector0``)
   * - earliest SRAM clock pin
     - 
     - 1.805 ns (a top SRAM of ``u_track_buffer``)
   * - flat skew, registers and SRAM clock pins
     - 0.8 ns at most
     - 0.776 ns
   * - registers, all levels
     - 
     - 2.154 to 2.581 ns (0.427 ns)
   * - SRAM pins ahead of the registers' mean
     - 0.5 ns
     - 0.519 ns (top), 0.500 ns (sectors)

These figures are run r09's. With the sector's SRAM pins at the planned lead,
the earliest pin of the chip is a top SRAM: the top's twenty SRAM pins spread
over 0.102 ns (1.805 to 1.907 ns) around a lead of 0.519 ns. The latest is a
sector register, 0.223 ns after its sector's mean, since the sector's
registers spread over 0.304 ns on sign-off's parasitics. So the skew fell
only from 0.780 to 0.776 ns, and its margin is 24 ps. A trial of the
sector's trim on the top's SRAM clock buffers, in the top's ECO, found the
earliest top SRAM at 1.815 ns on the extraction with the kit's via
resistance, within 15 ps of its target of 1.828 ns, while the later ones could
only be made faster. It was left out. More margin must come from the sector's
register spread, which is 0.1 ns wider on sign-off's parasitics than on the
layout's own extraction.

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
     - delay and hold cells
     - share of cell area
     - limit
   * - sector
     - 5,888 um2
     - 1.92%
     - 8%
   * - top
     - 5,665 um2
     - 0.89%
     - 10%

Delay and hold cells are the cells that hold repair added, and every
``sg13g2_dlygate*`` cell, since delay cells serve hold alone. The figures are
the flat clock report's on r09.

Open
----

* The core reset still passes through 12 tree levels and the repeaters on the
  wires to the west strip (4.0 ns from the synchronizer's output to the
  farthest register), where eight levels would do.
* The flat skew has 24 ps left on r09. The earliest pin is a top SRAM and
  the latest a sector register, whose spread inside the sector is 0.304 ns
  on sign-off's parasitics.
* Both levels extract with the platform's 2 ohm via cuts. Only the sector's
  SRAM trim and the top's ECO repairs use the kit's values.
