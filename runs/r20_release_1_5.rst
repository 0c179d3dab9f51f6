r20: release 1.5, power recovery at 150 MHz, from a clean ``make signoff``
==========================================================================

Release 1.5 is a new mask set of release 1.4 with the same function, ports,
outline, notch, partitions and SRAMs. It puts the idle register groups that
run r19 found behind new clock gates, routes the reset nets under spacing
rules from the first route, reads ``ID`` 0x7A50_0105 and bounds a held hit's
latency. Chip power on the workload at 6.66 ns is 73.60 mW against the goal
of at most 80.4 mW (87.35 mW in 1.4), so no second attempt was needed.

The run
-------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean checkout
of ``8ae0089`` with an empty build folder. It built both levels from
synthesis to filled GDS, signed off all four configurations and ran the own
checks at both periods, in 50 min 23 s. It then stopped in ``make
reset-noise-bad``: the bad-case builder looked for the aggressor net's routing
in the DEF's PINS section, where a port's entry starts the same way, and this
sector's chosen aggressor (``rd_valid``) is a port net. The builder was mended
(``55b451e``, the check's bad inputs only; no layout, constraint or check
limit changed), ``make reset-noise-bad`` ran again in the same build and saw
every bad input fail or stop, and ``make handoff`` and ``make handoff-check``
finished the run. ``make release THREADS=8`` then ran on that build.
``make antenna-strict`` ran on the same GDS, and ``make power-idle`` on a
build of the same commit whose layouts are equal byte for byte (DEF).

Sign-off
--------

::

   SIGNOFF PASS tas_sector: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS tas_sector_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top_150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The tops' ``drc`` is open on AFil.g2 and M1Fil.h to M5Fil.h alone, the rows
in ``signoff/pending`` with release 1.4's ``tool:`` reason; ``make
density-windows`` holds all 26 flagged windows to their limits inside the L.
The sectors' ``faults`` check passes on ``held_hit_late``: the patched bench
exits 2 and names ``a_held_latency``.

``make release`` (26 min 14 s): both sectors' release bars ``SIGNOFF PASS``,
31 checks each; both tops' ``SIGNOFF FAIL`` on ``drc`` alone, the same six
density rows, with 30 checks passed each (record 18 of 18, goals 3 of 3),
since a release bar takes no pending row.

The power goal on ``power_mw`` (at most 80.4 mW) was added to
``signoff/tas_top_150.toml`` after this run. ``signoff run
signoff/tas_top_150.toml --only power,goals,bench,placement`` on this run's
build then passed all four goals, ``power_mw`` at 73.604 mW.

Power
-----

Sign-off's ``power_mw`` on the workload, typical corner, in mW (``python3
scripts/power_table.py`` on runs r18 and r20):

::

   level     group           1.4 6.66      1.5 6.66      1.4 7.52      1.5 7.52
   sector    clock tree          4.03          3.40          3.61          3.05
   sector    registers           7.59          5.26          6.83          4.76
   sector    logic               2.19          2.22          2.00          2.03
   sector    SRAMs               0.64          0.64          0.59          0.59
   sector    each sector         14.45         11.52         13.04         10.44
   top       clock tree          8.80          8.05          7.87          7.22
   top       registers          10.56          9.28          9.52          8.39
   top       logic               3.01          3.00          2.75          2.75
   top       SRAMs               7.20          7.20          6.78          6.79
   top       total              29.57         27.54         26.93         25.15
   chip      total              87.35         73.60         79.08         66.92

The sector gives 2.93 mW, 20% of its power, nearly all from its registers
(7.59 to 5.26 mW) and their tree (4.03 to 3.40 mW); four sectors give
11.73 mW. The top gives 2.03 mW. Logic and SRAMs are unchanged. Over the
study's groups (``runs/r20_power_study_sector.txt`` and
``runs/r20_power_study_top.txt`` against run r19's):

.. list-table::
   :header-rows: 1

   * - group (sector)
     - 1.4 (uW)
     - 1.5 (uW)
   * - ``empty_cycles``
     - 1,250
     - 141
   * - ``slot_count`` and ``slot_overflow``
     - 972
     - 248
   * - window fields and next start
     - 666
     - 44 for the next start, less for each other field
   * - link state and drop flags
     - 574
     - 36 for the drop backlog, less for each other flag
   * - ungated flops with their tree, whole sector
     - 5,632 (605 flops)
     - 2,046 (203 flops)
   * - registers and tree, whole sector
     - 11,456
     - 8,548
   * - leaf buffers above the gates (cells)
     - 1,248 (178)
     - 482 (36)

At the top the ungated flops with their tree fall from 9.92 mW (1,129 flops)
to 7.61 mW (857). The request line's gate is open on 65.2% of cycles, as
review row R69 expected, and saves 0.20 mW of its 0.82. The clock tree above
the gates shrinks with the sinks that moved behind gates (sector: 230 cells
above the gates to 110), while the trees below the 75 gates keep their
buf_16 roots (72 in a sector).

Power of an idle block, sign-off's power check over the workload's quiet
stretch (28,960 to 29,900 ns at 6.66 ns: links enabled and live, ports
still; ``make power-idle``): 3.87 mW a sector and 25.88 mW for the chip,
against 6.56 and 39.48 mW for 1.4. It is reported, not a goal. The counts of
``empty_cycles`` run on in that stretch, since live links count toward their
timeout.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (r20)
     - 1.4 (r18)
   * - setup, sector, top, flat, 6.66 ns
     - +0.322, +0.313, +0.331 ns
     - +0.494, +0.466, +0.486 ns
   * - setup, sector, top, flat, 7.52 ns
     - +1.182, +1.173, +1.191 ns
     - +1.354, +1.326, +1.346 ns
   * - hold, sector, top, flat (fast corner)
     - +0.087, +0.085, +0.065 ns
     - +0.049, +0.074, +0.090 ns
   * - with the fill grounded, setup and hold, 6.66 and 7.52 ns
     - +0.158, +0.062; +1.018, +0.062 ns
     - +0.145, +0.058; +1.005, +0.058 ns
   * - insertion delay, slow and fast
     - 2.706, 1.137 ns
     - 2.644, 1.139 ns
   * - flat skew, slow and fast (aim 0.70 ns)
     - 0.575, 0.270 ns
     - 0.567, 0.275 ns
   * - sector means against the top's mean T (window T +- 0.05 ns)
     - -0.076 to +0.018 ns (``u_sector0`` outside)
     - -0.049 to -0.009 ns
   * - top registers' spread, sector registers' spread
     - 0.265, 0.153 ns
     - 0.301, 0.208 ns
   * - SRAM lead, top and sector, slow
     - 0.398, 0.292 ns
     - 0.379 ns (top)
   * - hold buffers, sector and top
     - 2.32%, 1.10%
     - 2.34%, 0.87%
   * - IR drop, sector, top, together
     - 0.067%, 0.096%, 0.163%
     - 0.074%, 0.136%, 0.210%

The setup margin given up for power is on one path of each level. In the
sector the worst endpoint is the scan input ``scan_in[3]`` into
``win_end_q[14]`` (+0.311 ns in the router's timer, +0.322 in sign-off), the
first flop of a chain that now sits behind the window gate; 1.4's was the same
kind of path into a slot count (+0.494 ns). What it bought is the window
gate's 0.6 mW of a sector. The worst register-to-register path is
``u_close.front_time`` to ``u_close.behind`` (+0.500 ns). At the top the worst
is ``pho_ready`` into the output queue (+0.254 ns in the router's timer,
+0.313 in sign-off), a port budget that 1.5 did not change. The enable paths
of the new gates (review row R67) are all met at both corners in sign-off;
within 1 ns of the period at the slow corner there are only the sector's
configuration gate (+0.646 ns, from the ``cfg_link_timeout`` port) and the
skid buffers' state gates (+0.840 ns and more); the top's new gates are all
more than 1 ns clear. ``runs/r20_worst_paths_excerpt.txt`` and
``runs/r20_clock_report_excerpt.txt`` hold the reports.

Reset noise
-----------

``make reset-noise`` at half the bar: the sector's 472 nets within 0.50 of
the bar, worst ``tie_225_net`` (a tie-driven net, outside the rules) at 0.34;
the top's 1,141 nets within 0.50, worst 0.23 of the bar. No net is over half
the bar at either level (1.4: seven, up to 0.77). The spacing of every ruled
net was kept beside 152 sector and 1,120 top nets. ``make reset-noise-bad``
saw every bad input fail or stop, once mended as above.

Other checks
------------

* Scan shift through every chain of the sector (4) and of the top (21), and
  the four-state reset after each reset alone, pass.
* Hand-off: 26 files with a manifest, read back at three corners.
* The stricter antenna deck: 31 rules, no marker on the sector's or the top's
  GDS.
* Mutants drawn on 1.5's RTL: sector 27 of 30 and 19 of 20, top 30 of 30 and
  20 of 20; coverage: sector 100% of lines and 98.6% of branches, top 99.8%
  and 99.5%.
* Cells, buffers and ties aside: 12,326 a sector and 17,955 at the top,
  under 45,000 and 33,000. Die areas as 1.4's.
* Throughput 4.0 hits and 1.845 photons a cycle; ``a_latency`` and
  ``a_held_latency`` hold in every run at both periods.

What changed
------------

RTL (the plan of run r19, with review rows R63 to R70):

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - enable
   * - ``empty_cycles`` of each link, now saturating in its next value
     - 8 a sector
     - counting, or a count that is not zero to clear
   * - link state and drop flags of each skid buffer
     - 8 a sector
     - a pending change of state, a drop, the drop backlog, or a strobe
       (silence, drop) that must fall
   * - ``slot_count`` and ``slot_overflow`` of each slot
     - 16 a sector
     - a clear of the slot or a photon of the slot
   * - window fields (``win_entry_q`` to ``win_end_q``)
     - 1 a sector
     - ``win_valid``
   * - ``win_next_start_q``
     - 1 a sector
     - ``win_next_hold``
   * - configuration copies of the sector and of the top
     - 1 a sector, 1 at the top
     - an input differs from its copy
   * - link drop and silence events at the top and in the counter bank
     - 2 at the top
     - an event at the input or held in the register
   * - ``u_list_assembly.request_line``
     - 1 at the top
     - a request enters the line or is still in it

Each gate is ``tas_clock_gate`` with ``scan_en`` on its test enable, and each
gate of flops with a reset also opens while that reset is asserted. A sector
has 75 gates (40 in 1.4) and the top 175 (171). The flops, their resets and
their chains are those of 1.4. ``ID`` reads 0x7A50_0105, and the sector RTL
holds ``a_held_latency`` beside ``a_latency``.

Layout: the reset nets of both levels carry spacing rules from global
routing on (document "Clock trees", section Reset rules of release 1.5). The
tree builder's settings are 1.4's: one root cell serves a whole level, so
smaller roots for the gates' trees are a separate trial (review row R66),
not made in this release. The top's ECO stage buffers again any input port
whose buffer the repairs took out and gives a diode to each sector input whose
gate the sector's abstract puts behind Metal5.

What failed on the way
----------------------

* The first bench runs of the new RTL failed every list: ``COUNT_BITS'(~x)``
  on a one-bit ``x`` widens before it inverts, so each photon took one off its
  slot's count; and flops with a reset behind a closed gate took no reset
  when the reset was low from time zero (review row R70). Both were mended
  before the RTL was committed; a random comparison of the old and new skid
  buffers then ran 3,000 cycles equal.
* The first top layout (before the reset rules) failed sign-off's antenna
  check on a reset net into ``u_sector2``; the ruled layout did not.
* The first clean ``make signoff`` of 1.5 (at ``0f4c366``) signed both
  sectors off and stopped at the top: ``antenna`` failed on two sector inputs
  (``u_sector0/win_start[9]`` at 520 and ``u_sector3/win_next_start[3]`` at
  220 against 200 on Metal4), where the sector's abstract now puts the gate
  behind Metal5 and the router's own check saw no fault, and ``electrical``
  failed on ``trk_valid``, whose port buffer the repair after global routing
  had taken out. The top's ECO stage now mends both, and the trial layout
  passed both checks before this run.

Mutants
-------

The draw on 1.5's RTL differs from 1.4's, since the changed expressions are
new text. Survivors of the sector's draw, with what a test would need once the
bench is unlocked:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what a test would need
   * - 1
     - link 7's ``empty_next[16]`` stuck at 1 in the saturation: its count
       jumps to the ceiling after one idle cycle, so link 7 times out at once
     - an idle gap on link 7 shorter than ``LINK_TIMEOUT`` with a read of
       its silent flag or silence count
   * - 3
     - slot 3 cleared by a window write to slot 1 and not by its own
     - a write to slot 1 while slot 3's list still holds photons, before
       slot 3 is read out
   * - 18, 97 (control)
     - ``waiting_q`` not cleared when its link goes live
     - no port shows ``waiting_q`` of a live link; a proof that the mutant
       changes no port, or a state read-out that the bench does not have

Not checked
-----------

* The idle power is measured at 6.66 ns only, with live links; silent links
  and the 133 MHz grade were not measured.
* Smaller root cells for the gates' trees were not tried (review row R66).
* ``u_sector0``'s registers lie 26 ps outside the clock plan's window for the
  sectors' means, which the clock report does not judge; no trim was tried.
* Each new gate's opening share is its clock pin's edge rate over the whole
  workload; no other workload was run.
