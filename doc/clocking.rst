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
* Read paths. The track-buffer reads are bound by the macro's clock to
  output (about 5.6 ns with its derate) and land in flops beside the pins, so
  the SRAM pins' lead and the capture flops' own arrival are their levers in
  layout. At L = 0.40 ns they keep about +0.12 ns before fill by r13's
  figures. Release 1.2's rule, a reserve of 0.31 ns for the fill on the
  longest wires, would need L = 0.59 ns and a skew of about 0.83 ns, over
  the limit. We give up that rule for these paths, since the read lands
  within a few tens of microns of the macro's pins, and measure the fill's
  cost on the paths themselves (``make fill-timing``). Were it to exceed
  their slack, the track-buffer read would move to two cycles in the RTL,
  since each bank is read at most every fourth cycle. The output buffer is
  read every cycle, so that way is closed to it, but its reads had +1.30 ns
  on r13, 0.42 ns more than the track buffer's.
* Sector. The store reads keep +0.19 ns at the sector's present lead, and a
  larger lead would put the sector's SRAMs ahead of the top's and widen the
  skew, so the sector keeps L = 0.3 ns.
* SRAM input hold. A larger lead gives the SRAM inputs more hold, so the top's
  SRAM inputs need fewer hold cells than at 0.3 ns. The inputs' setup keeps
  about 5 ns.

The plan at 6.66 ns was then: the registers within T - 0.2 to T + 0.25 ns of
the top's mean T, since the latest register of r13 stood 0.208 ns after it;
each sector's registers within 0.15 ns of their own mean; the top's SRAM pins
at T - 0.4 ns within 0.05 ns, and the sector's at their mean less 0.3 ns.
This gives 0.70 ns of skew by plan, the aim.

The layout of release 1.3 (run r15, flat clock report on sign-off's
parasitics) meets the register window and the skew aim but not the SRAM
windows:

.. list-table::
   :header-rows: 1

   * - sinks, slow corner
     - plan
     - r15
   * - top registers, from T = 2.499 ns
     - -0.2 to +0.25 ns
     - -0.156 to +0.145 ns
   * - sector registers, from T
     - -0.2 to +0.25 ns, each sector within 0.15 ns of its mean
     - -0.152 to +0.096 ns, each within 0.104 ns of its mean
   * - top SRAM pins, from T
     - -0.45 to -0.35 ns
     - -0.422 to -0.348 ns
   * - sector SRAM pins, from the sector's mean
     - -0.3 ns
     - -0.272 ns
   * - flat skew
     - at most 0.70 ns
     - 0.567 ns

The sector's SRAM buffers are already the strongest that the trim may use,
as on r13, and the latest top SRAM pin stands 2 ps past its window after the
top's trim. We widen the plan instead of the trim: the top's SRAM pins lie
within T - 0.45 to T - 0.34 ns, and the sector's within 0.05 ns after their
mean less 0.3 ns. The SRAM pins set the earliest arrival and the read paths'
slack, and both stand well inside their bounds at the widened windows. The
flat skew is 0.133 ns under the aim, and at 6.66 ns on sign-off's parasitics
the track-buffer reads keep +0.703 ns, the output-buffer reads +0.794 ns and
the sector's store reads +0.676 ns (flat, slow corner, ``make flat-paths``),
far more than the fill's cost on any path of either level.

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
* From release 1.6 the root of each clock gate's tree is then cut down. The
  tree builder roots every tree of a level in one cell, so the small trees
  behind the gates got the ``sg13g2_buf_16`` of the level's own root (design
  review R66). Each gate's root now takes the smallest of ``sg13g2_buf_2``,
  ``_4``, ``_8`` and ``_16`` that keeps the slew at the root's loads at most
  0.12 ns and keeps the tree's registers inside the window that the
  registers of their clock spanned before, both at the slow corner. The
  level's own root and the ungated trees are left as built.
* Each SRAM then gets an ``sg13g2_buf_8`` that drives both of its clock pins.
  The buffer stands beside a tap of the clock's own tree, never behind a
  clock gate, and drives the wire to the SRAM. Of the taps within reach that
  can take one more load, the twelve nearest by a first guess are tried and
  the one that brings the SRAM closest to the registers' mean less the lead
  is kept. The reach is 500 um in the sector (700 um up to release 1.5) and
  700 um at the top, counted along x and y to the SRAM's clock pins. From
  release 1.6 a tap behind a macro, seen from the SRAM's pins, is not taken,
  since its wire would run round the macro at several times the distance
  that the reach counts. In the sector this is only a first aim, which the
  routed sector corrects (section SRAM lead of the sector).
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
timing") gives, for release 1.3 (run r15) beside releases 1.2 (r13) and 1.0
(r09):

.. list-table::
   :header-rows: 1

   * - figure
     - target of 1.3
     - r15, slow
     - r15, fast
     - r13, slow
     - r09, slow
   * - insertion delay, latest register
     - 5.1 ns at most
     - 2.644 ns
     - 1.139 ns
     - 2.460 ns
     - 2.581 ns
   * - flat skew, registers and SRAM clock pins
     - 0.8 ns limit, 0.70 ns aim
     - 0.567 ns
     - 0.275 ns
     - 0.535 ns
     - 0.776 ns
   * - earliest pin, a top SRAM of ``u_track_buffer``
     -
     - 2.077 ns
     - 0.864 ns
     - 1.925 ns
     - 1.805 ns
   * - top registers (5,520)
     - T - 0.2 to T + 0.25 ns
     - 2.343 to 2.644 ns, mean T = 2.499 ns
     - 0.996 to 1.109 ns
     - 2.118 to 2.460 ns
     - 2.154 to 2.525 ns
   * - top SRAM pins (20)
     - T - 0.45 to T - 0.34 ns
     - 2.077 to 2.151 ns, lead 0.379 ns
     - 0.864 to 0.906 ns
     - 1.925 to 1.995 ns, lead 0.299 ns
     - 1.805 to 1.907 ns, lead 0.519 ns
   * - sector registers, mean of ``u_sector0`` to ``u_sector3``
     - T +- 0.05 ns
     - 2.490, 2.477, 2.450, 2.466 ns
     - 1.087, 1.082, 1.065, 1.083 ns
     - 2.216, 2.211, 2.192, 2.204 ns
     - 2.358, 2.332, 2.341, 2.340 ns
   * - sector registers, spread within a sector
     - 0.3 ns
     - 0.208 ns
     - 0.108 ns
     - 0.231 ns
     - 0.304 ns

The trees are built as in release 1.2, with the top's SRAM lead at 0.4 ns.
The insertion is 0.18 ns longer than on r13, and the sectors' means 0.25 to
0.27 ns later, so most of it lies ahead of the sectors' pins; its cause was
not traced further. The latest register, a counter of
``u_counter_bank``, stands 0.145 ns after the top's mean.

Release 1.5
~~~~~~~~~~~

Release 1.5 moves the idle register groups behind new clock gates (run r19):
a sector has 75 gates where 1.4 had 40, the top 175 where it had 171. The
trees are built with 1.4's settings, and the plan's figures were derived again
from the routed layouts of run r20 at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - 1.5, slow
     - 1.5, fast
     - 1.4, slow
   * - insertion delay, latest register
     - 5.1 ns at most
     - 2.706 ns
     - 1.137 ns
     - 2.644 ns
   * - flat skew, registers and SRAM clock pins
     - 0.8 ns limit, 0.70 ns aim
     - 0.575 ns
     - 0.270 ns
     - 0.567 ns
   * - top registers (5,520)
     - T - 0.2 to T + 0.25 ns
     - 2.441 to 2.706 ns, mean T = 2.571 ns
     - 1.012 to 1.124 ns
     - 2.343 to 2.644 ns
   * - top SRAM pins (20)
     - T - 0.45 to T - 0.34 ns
     - 2.131 to 2.235 ns, lead 0.398 ns
     - 0.867 to 0.940 ns
     - 2.077 to 2.151 ns, lead 0.379 ns
   * - sector registers, mean of ``u_sector0`` to ``u_sector3``
     - T +- 0.05 ns
     - 2.495, 2.535, 2.563, 2.589 ns
     - 1.067, 1.082, 1.103, 1.096 ns
     - 2.490, 2.477, 2.450, 2.466 ns
   * - sector registers, spread within a sector
     - 0.3 ns
     - 0.153 ns
     - 0.069 ns
     - 0.208 ns
   * - sector SRAM pins, lead on the sector's registers
     - 0.3 ns
     - 0.292 ns
     - 0.126 ns
     - 

The latest register is again a counter of ``u_counter_bank``, now 0.135 ns
after the top's mean. The sectors' means lie 0.076 ns before to 0.018 ns
after it, so ``u_sector0`` misses the plan's window by 26 ps; the clock report
does not judge that window, the flat skew keeps its aim and every crossing
between the top and the sectors holds in sign-off (hold +0.085 ns). It is
listed as open. The cells above the gates of a sector fall from 230 to 110 as the
ungated flops move behind gates, while the trees below the gates keep their
``sg13g2_buf_16`` roots, since one root cell serves a whole level (design
review R66). ``runs/r20_clock_report_excerpt.txt`` holds the report.

Release 1.6
~~~~~~~~~~~

Release 1.6 keeps the plan and its windows and changes two steps of the tree
(section How the trees are built). In run r23 the gates' roots come down in
40 of the sector's 46 gate trees with a root buffer and in 145 of the top's 175.
The SRAM clock buffers take no tap behind a macro, and the sector's reach is
500 um. With the SRAMs in the sector's corners (document "Floorplan", section
Sector) the flow's routed sector of run r23 reads, at the slow corner:

.. list-table::
   :header-rows: 1

   * - sinks, the flow's routed sector
     - release 1.6
   * - registers
     - 1.207 to 1.375 ns, mean 1.304 ns
   * - SRAM clock pins
     - 1.000 to 1.003 ns, a lead of 0.30 ns

The sector's registers are reached earlier than in 1.5, at a mean of
1.30 ns from the sector's clock port in the flow against 1.46 ns. Since the
top's tree treats each sector pin as a sink with the sector's stated latency,
it now reaches the sector pins later, which puts the sector's registers in the
top's window. In run r23's flat clock report the sectors' register means lie
0.032 to 0.049 ns after the top's mean (1.5: 0.076 ns before it to 0.018 ns
after), inside the plan's window of 0.05 ns, and the flat skew is 0.527 ns
at the slow corner (1.5: 0.575 ns).

The gates' smaller roots take 0.50 pF of input capacitance off the sector's
gate outputs where the buf_16 roots had 0.97 pF, and 1.38 pF at the top where
they had 2.98 pF (``make power-study`` on runs r20 and r23). The sector's
whole tree draws 3.13 mW on the workload against 3.40 mW in 1.5, of which the
trees below the gates 1.36 against 1.43 mW; the floorplan changed too, so the
difference is not the roots' alone. The top's tree draws 8.43 mW against
8.05 mW, with 1,473 cells against 1,336 for the new sector pins.

Release 1.7
~~~~~~~~~~~

Release 1.7 keeps the plan, the windows and every step of the tree. Its new
RTL adds 109 registers at the top (5,629 clock sinks of flops against 5,520),
most of them for the sectors' closing fronts, and 27 in each sector. The flow's routed sector of run r24 reads registers at 1.125 to
1.277 ns (mean 1.205 ns) and SRAM clock pins at 0.934 to 0.936 ns from its
clock port, 0.10 ns earlier than 1.6's. The flat clock report of run r24
(``runs/r24_clock_report_excerpt.txt``) meets the insertion limit (2.851 ns),
the skew limit and aim (0.581 ns) and the hold-cell shares, but not every
window of the plan:

.. list-table::
   :header-rows: 1

   * - sinks, slow corner, flat
     - plan
     - release 1.7 (run r24)
   * - top registers, from T = 2.695 ns
     - -0.2 to +0.25 ns
     - -0.138 to +0.156 ns
   * - sector registers, mean of ``u_sector0`` to ``u_sector3``
     - T +- 0.05 ns
     - T - 0.059, T - 0.019, T - 0.089, T - 0.070 ns
   * - top SRAM pins, from T
     - -0.45 to -0.34 ns
     - -0.424 to -0.206 ns (track-buffer bank 0 at -0.206 ns)

The tree as a whole arrives 0.29 ns later than 1.6's. No layout was tried to
bring the sector means and the bank-0 SRAM pins back into their windows.

Release 1.8
~~~~~~~~~~~

Release 1.8 keeps the plan and every step of the tree. Its RTL adds 34
registers to each sector (2,807 flops), the last passed hit behind a clock
gate of its own and the late bits under the window-table entries' gates. The
flow's routed sector of run r25 reads registers at 1.130 to 1.299 ns (mean
1.215 ns) and SRAM clock pins at 0.931 to 0.940 ns from its clock port. The
flat clock report of run r25 (``runs/r25_clock_report_excerpt.txt``) meets
the insertion limit (2.771 ns), the skew limit and aim (0.563 ns) and the
hold-cell shares, and misses two windows by little:

.. list-table::
   :header-rows: 1

   * - sinks, slow corner, flat
     - plan
     - release 1.8 (run r25)
   * - top registers, from T = 2.623 ns
     - -0.2 to +0.25 ns
     - -0.161 to +0.148 ns
   * - sector registers, mean of ``u_sector0`` to ``u_sector3``
     - T +- 0.05 ns
     - T - 0.036, T - 0.053, T - 0.039, T - 0.004 ns
   * - top SRAM pins, from T
     - -0.45 to -0.34 ns
     - -0.415 to -0.322 ns (track-buffer bank 2's high SRAM at -0.322 ns)

The sector's tree came out with more buf_8 leaves than 1.7's (364 against
255, and 106 buf_4 against 191), which costs 0.24 mW of the sector's idle
power. No layout was tried for the two windows or the tree's power.

Release 1.9
~~~~~~~~~~~

Release 1.9 keeps the plan and every step of the tree, and its RTL adds no
register. The flow's routed sector of run r26 reads registers at 1.137 to
1.322 ns (mean 1.245 ns) and SRAM clock pins at 0.910 to 0.946 ns from its
clock port. The flat clock report of run r26
(``runs/r26_clock_report_excerpt.txt``) meets the insertion limit (2.741 ns),
the skew limit and aim (0.522 ns) and the hold-cell shares, and misses one
window:

.. list-table::
   :header-rows: 1

   * - sinks, slow corner, flat
     - plan
     - release 1.9 (run r26)
   * - top registers, from T = 2.644 ns
     - -0.2 to +0.25 ns
     - -0.117 to +0.097 ns
   * - sector registers, mean of ``u_sector0`` to ``u_sector3``
     - T +- 0.05 ns
     - T - 0.029, T - 0.007, T - 0.030, T + 0.012 ns
   * - top SRAM pins, from T
     - -0.45 to -0.34 ns
     - -0.425 to -0.241 ns (the output buffer's low SRAM at -0.241 ns, the
       other nine from -0.425 to -0.355 ns)

No layout was tried for the output buffer's low SRAM.

Release 1.10
~~~~~~~~~~~~

Release 1.10 keeps the plan and every step of the tree. Its RTL adds 21
registers to each sector (2,828 flops), the merge front's anchor behind a
clock gate of its own. The flow's routed sector of run r27 reads registers at
1.127 to 1.313 ns (mean 1.226 ns) and SRAM clock pins at 0.914 to 0.978 ns
from its clock port. The flat clock report of run r27
(``runs/r27_clock_report_excerpt.txt``) meets the insertion limit (2.698 ns),
the skew limit and aim (0.571 ns) and the hold-cell shares, and misses two
windows:

.. list-table::
   :header-rows: 1

   * - sinks, slow corner, flat
     - plan
     - release 1.10 (run r27)
   * - top registers, from T = 2.522 ns
     - -0.2 to +0.25 ns
     - -0.113 to +0.176 ns
   * - sector registers, mean of ``u_sector0`` to ``u_sector3``
     - T +- 0.05 ns
     - T - 0.054, T - 0.014, T - 0.008, T - 0.047 ns
   * - top SRAM pins, from T
     - -0.45 to -0.34 ns
     - -0.394 to -0.281 ns (track-buffer banks 1 and 2 from -0.325 to -0.281
       ns, the other six from -0.394 to -0.362 ns)

The output buffer's low SRAM, outside its window in release 1.9, lies inside
now. No layout was tried for sector 0's mean or the four SRAMs.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - level
     - delay and hold cells, r15
     - share of cell area, r15
     - r13
     - r09
     - limit
   * - sector
     - 7,479 um2
     - 2.34%
     - 1.99%
     - 1.92%
     - 8%
   * - top
     - 5,610 um2
     - 0.87%
     - 1.16%
     - 0.89%
     - 10%

Delay and hold cells are the cells that hold repair added, and every
``sg13g2_dlygate*`` cell, since delay cells serve hold alone. The figures are
the flat clock report's. The smaller lead of 1.2 cost the top 1,879 um2
more (0.27 points); the lead of 0.4 ns in 1.3 gave 1,934 um2 of it back,
as the derivation expected.

Coupling noise on the reset nets
--------------------------------

Every flop is a scan flop with an asynchronous reset (``sg13g2_sdfrbpq_1`` or
``_2``, RESET_B active low), and the reset trees are built like the clock
trees, of ``sg13g2_buf_16`` and ``sg13g2_buf_8`` at the top and mostly
``sg13g2_buf_1`` and ``_2`` in the sector. A deasserted reset rests high, so
the harmful glitch pulls a reset net low while its neighbours fall. A glitch
below a flop's threshold clears it, and one below a repeater's threshold
passes down the tree. Sign-off makes no noise check, so ``make reset-noise``
makes our own (``scripts/si/``).

The check
~~~~~~~~~

* The victims are found from the ``clear`` and ``preset`` functions of the
  cells' Liberty: every net into such a pin, and from there back through
  buffers and delay cells to a synchronizer, a port or a tie cell. The
  sector's ``core_rst_n`` counts as a reset pin at the top. No cell in the
  layouts has a set pin.
* The routed DEF is extracted by OpenRCX with the platform's rules and the
  kit's cut resistances, as sign-off extracts, with the coupling capacitors
  kept. The neighbours' slews come from a timing session on the same
  extraction with the fast views, the sharpest edge of each driver.
* For a victim held through R (its driver's output resistance from the fast
  Liberty's delay-against-load slope, plus the extracted wire to the pin)
  with total capacitance C, a neighbour whose full-supply ramp lasts t and
  couples through Cc gives ``V/VDD = (Cc/C) (tau/t) (1 - exp(-t/tau))`` with
  ``tau = R C``. The peaks of every switching neighbour are added as if they
  fell together, and all of the coupling sits behind the whole wire.
* The check fails on a peak over the bar, and stops (exit 2) on a required
  net that it cannot find, an unreadable, truncated or unparsed file, a glitch
  wider than the bar was measured for, or a receiving cell without a bar.
  ``make reset-noise-bad`` shows each of these on edited copies.

On five extracted nets, simulated in ngspice with their own driver cell and
each neighbour as an ideal ramp (``make reset-noise-net``), the estimate was
12 to 77% above the simulation.

The bar
~~~~~~~

The kit's Liberty gives no noise immunity, so we measured it in ngspice on
the kit's cell netlists at the three corners of the libraries (``make
reset-noise-bar``). A low-going triangle is applied to RESET_B with a one
stored, and to a repeater's input. The fast corner is the weakest everywhere.

.. list-table::
   :header-rows: 1

   * - pin, fast corner, shallowest harmful depth (share of the supply)
     - 200 ps
     - 400 ps
     - 800 ps
     - 1.6 ns
   * - ``sg13g2_sdfrbpq_1`` and ``_2`` RESET_B, the stored one lost
     - 0.793
     - 0.684
     - 0.617
     - 0.578
   * - ``sg13g2_buf_1`` to ``_16`` A, the glitch passed on undiminished
     - 0.668 to 0.688
     - 0.602 to 0.613
     - 0.559 to 0.570
     - 0.527 to 0.543

The bar is 0.40 of the supply at every receiving pin, for glitches up to
0.4 ns wide. It is the shallowest depth at 0.8 ns, 0.559, less 0.15. The
depth is read at twice the widest allowed glitch, since the real glitch has
an exponential tail. Of the margin, 0.06 is for the static drop on both rails
(3% each at most), 0.05 for the smaller glitch that a repeater passes on
below its threshold, and 0.04 for variation and the waveform's shape, which
we did not simulate.

Known blind spots
~~~~~~~~~~~~~~~~~

* The platform's extraction rules give Metal1 to Metal5 a coupling term only
  at the minimum spacing, and put the lateral capacitance to a wire further
  off into ground. The check counts it back. On each side of every part of a
  reset wire, the nearest wire of the same layer and direction, out to
  2.52 um (two free tracks, 1.06 um on Metal3 and Metal5 and 1.24 um on
  Metal2 and Metal4, up to release 1.4), couples by the rules' ground term at
  its spacing less that at 2.52 um, and
  the same amount leaves the victim's ground. A wire with another between it
  and the victim is shielded. The bar is judged on this figure, and the
  extraction's own is reported beside it.
* The check cannot tell which layers above and below the extraction assumed
  for a wire, so it takes the largest ground term over the rules' contexts,
  an upper bound.
* A wire beyond 2.52 um is still ground, where the rules' ground term no
  longer changes with spacing.
* Crossings and diagonals on adjacent layers are ground as well.
* Timing windows are not used, so every neighbour falls at once. Other reset
  nets count as quiet.
* Each level sees the other as an abstract, so the sector's wires under a
  top net are not counted. The metal fill is left out. On the ground net it
  only raises C.
* The spacing check of a rerouted net looks at parallel runs on its own
  layer. Via pads and line ends of other nets are not checked, and the net's
  own wire within 1 um of a pin is left out.
* Only the fast corner is estimated.

Results
~~~~~~~

Peaks as a share of the supply, judged on the count with the wider
neighbours, the extraction's own figure in brackets.

.. list-table::
   :header-rows: 1

   * - layout
     - nets held to the bar
     - worst
     - ``net17070``
     - ``net17053``
     - over half the bar
     - over the bar
   * - release 1.3, top
     - 1,190
     - ``net17070``, 0.416 (1.04 of the bar)
     - 0.416 (0.371)
     - 0.308 (0.000)
     - 8
     - 1
   * - release 1.3 and 1.4, sector
     - 473
     - ``net2568``, 0.139 (0.35 of the bar)
     - 
     - 
     - 0
     - 0
   * - release 1.4, top
     - 1,190
     - ``net17053``, 0.308 (0.77 of the bar)
     - 0.159 (0.000)
     - 0.308 (0.000)
     - 7
     - 0

Release 1.3's top is over the bar on ``net17070``, which carries the reset
into ``u_sector1`` over 730 um of Metal4. Two signal nets run beside it at
the minimum spacing for 235 and 222 um, and signal wires at 0.63 um on its
other side add 11.2 fF. In ngspice with all these couplings (``make
reset-noise-net``) the glitch reaches 0.354 of the supply, 0.88 of the bar,
so the estimate stays 18% above the simulation. A driver twice as strong
would bring the estimate only to about 0.39, since two thirds of the holding
resistance is wire. The cause is the parallel run, so release 1.4 routes the
net again at three times the minimum spacing on Metal4 and Metal5, a
metal-only fix. It then reads 0.159, mostly from ``scan_in[12]`` at 0.63 um
over 344 um, and no other wire runs closer than 0.63 um beside it.

The router's warning named ``net17053`` at 0.64 of the supply. It runs
1,387 um on Metal5 beside ``net9231`` at 0.64 um and 1,395 um beside
``net16968`` at 1.06 um, both with edges near 20 ps, and reads 0.308 (0.287
in ngspice). The other long Metal5 runs of the reset repeaters between the
sectors (``net17071``, ``net17068``, ``net17064``, ``net16991``) lie between
0.54 and 0.77 of the bar for the same reason. They are under the bar and
stay as they are in 1.4, so seven nets remain over half of it. The figures
are runs r16 and r17.

Reset rules of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a new mask set, so the rule that release 1.4 left for it
applies from the first route: every reset net at most half the bar (0.20 of
the supply). Both levels set it before global routing
(``flow/common/reset_rules.tcl``):

* Every net from a reset port or synchronizer through buffers and inverters
  to a RESET_B pin (and at the top to a sector's ``core_rst_n``) is found
  from the netlist as the check finds its victims. Nets driven by tie cells
  are left out.
* A net whose pins span 300 um or more takes ``reset_space_long``: 1.24 um on
  Metal2 and Metal4 and 1.48 um on Metal3 and Metal5, two free tracks beside
  vertical runs and three beside horizontal ones. Every other reset net takes
  ``reset_space``, one free track (0.76 um and 0.64 um). The layers are not
  restricted: the worst nets of 1.4 were horizontal Metal5 runs between the
  sectors, and TopMetal1 runs vertically.
* Two free tracks on Metal5 would leave the long nets at an estimated 0.45 to
  0.55 of the bar, so the long rule takes three there.
* The router writes the odd ruled net almost whole at the default spacing
  (``TAPER``); the route stage of each level routes such nets again on their
  own. The check counts any taper wire that is left in the net's figure.

With the rule the check holds every net to half the bar (``NOISE_LIMIT``),
looks for neighbours out to 2.52 um, the widest spacing of the extraction
rules, so that a wire just outside a rule is still seen, and checks the
spacing of every ruled net from the DEF (``NOISE_SPACED_RULES``). The top's
``core_rst_n`` now reaches a delay cell, ``sg13g2_dlygate4sd1_1``, whose bar
was measured like the others (0.594 of the supply at 0.8 ns, so 0.40 holds),
and a second bar of 0.37 covers glitches up to 0.8 ns wide (0.527 at 1.6 ns,
less 0.15). Release 1.4's top reads 0.77 of the bar under the wider search,
with ten nets over half of it. The results on release 1.5 are in the run
record of release 1.5.

Open
----

* In release 1.7 three sectors' register means lie 0.059 to 0.089 ns before
  the top's mean, outside the plan's window of 0.05 ns, and the SRAM pins of
  the track buffer's bank 0 lead the top's registers by 0.206 ns against the
  window's 0.34 to 0.45 ns (section Release 1.7).
* The core reset still passes through 12 tree levels and the repeaters on the
  wires to the west strip (4.0 ns from the synchronizer's output to the
  farthest register), where eight levels would do.
* The latest top register stands 0.208 ns after the top's mean, 8 ps past the
  plan's window.
