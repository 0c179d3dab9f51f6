r19: where release 1.4's power goes, and the plan for release 1.5
=================================================================

Release 1.4 takes 87.35 mW on the bench's workload at 6.66 ns and 79.08 mW at
7.52 ns (sign-off's ``power_mw`` of the top, run r18). Release 1.5 must take at
most 80.4 mW at 6.66 ns with the same function, so about 7.0 mW has to go. This
record splits run r18's power by register group and by level of the clock
tree, before any change, and sets the plan from that split.

Method
------

``make power-study`` runs ``scripts/power_study.py`` on each level's 150 MHz
sign-off run: the instance power that sign-off wrote (``power/instances.tsv``,
typical corner, workload activity, extracted parasitics), the activity it used
and the level's routed netlist. The script walks the clock network from
``core_clk`` (and ``ahb_clk`` at the top) through buffers and clock gates to
every flop and SRAM clock pin. A register group is a flop name with its indices
folded (one table, pipeline stage or counter bank over all its copies). For
each group it gives the flops, the gates that drive them, the share of cycles
in which the flops' clock pins see an edge, the share in which an output bit
toggles, the flops' own power and their part of the clock tree. A clock cell's
power is split equally over the pins it drives, so a gate passes one pin's
share of the buffer above it, with its own power, to its flops. Run r18's
sector is release 1.3's sector, unchanged in 1.4, and its top differs from
1.3's in metal alone; the figures below are r18's.

The excerpts are ``runs/r19_power_study_sector.txt`` and
``runs/r19_power_study_top.txt``.

Register groups
---------------

A flop whose clock runs on every cycle costs about 6.5 uW at the typical corner
at 150 MHz in its own power, whatever its data does (``cfg_link_timeout_q``:
103.5 uW for 16 flops whose outputs never toggle), and about 3 uW more in its
share of the tree. Behind a gate that stays closed it costs 0.1 to 0.5 uW. The
largest groups of one sector:

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - gates
     - clocked (%)
     - toggling (%)
     - flops (uW)
     - tree (uW)
     - sum (uW)
   * - ``u_matcher.m1_distance``
     - 240
     - 1
     - 65.9
     - 8.8
     - 1,373
     - 474
     - 1,847
   * - ``g_link[*].u_skid.empty_cycles``
     - 128
     - 0
     - 100
     - 0.2
     - 828
     - 422
     - 1,250
   * - ``u_merge_tree...u_node.data_q``
     - 224
     - 7
     - 28.3
     - 5.1
     - 593
     - 264
     - 857
   * - ``u_matcher.m2_candidate``
     - 120
     - 1
     - 65.9
     - 4.5
     - 591
     - 246
     - 838
   * - ``u_photon_store.slot_count``
     - 96
     - 0
     - 100
     - 0.3
     - 547
     - 270
     - 817
   * - ``g_link[*].u_skid.g_entry[*].data_q``
     - 512
     - 16
     - 4.1
     - 0.9
     - 276
     - 225
     - 501
   * - matcher and store data (``m1_data`` to ``write_data``)
     - 128
     - 4
     - 65.9
     - 11.7
     - 782
     - 425
     - 1,207
   * - window input registers (``win_start_q``, ``win_end_q``, ``win_next_start_q``, ``win_entry_q``, ``win_slot_q``, ``win_sequence_q``)
     - 73
     - 0
     - 100
     - 0.3 to 0.4
     - 384
     - 282
     - 666
   * - time fronts (``u_close.front_time``, ``win_front_q``, ``u_time_gate.merge_front``)
     - 60
     - 0
     - 100
     - 8.9
     - 426
     - 237
     - 662
   * - link state of the skid buffers (``live_q``, ``silent_q``, ``disabled_q``, ``waiting_q``, ``went_silent_q``, ``dropped_q``, ``drop_backlog``)
     - 64
     - 0
     - 100
     - 0
     - 404
     - 170
     - 574
   * - ``u_photon_store.slot_overflow``
     - 16
     - 0
     - 100
     - 0
     - 104
     - 51
     - 155
   * - configuration copies (``cfg_link_timeout_q``, ``cfg_link_enable_q``)
     - 24
     - 0
     - 100
     - 0
     - 145
     - 71
     - 216

The sector has 2,141 flops behind its 40 gates and 605 without a gate. The 605
take 5.63 mW with their tree, half the sector's 11.46 mW of registers and
tree. 401 of them sit in groups that change on fewer than 0.5% of cycles
(``empty_cycles``, ``slot_count``, ``slot_overflow``, the window inputs, the
link state and the configuration copies) and take 3.68 mW.
The gated groups that take the most (the matcher's first two stages) are
clocked whenever a hit enters the matcher, 65.9% of cycles, and their data
changes on most of those.

At the top, 4,560 flops are behind 171 gates and 1,129 are not; those take
9.92 mW with their tree. The largest ungated groups that hardly change:

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - toggling (%)
     - sum (uW)
   * - ``u_list_assembly.request_line``
     - 95
     - 1.0
     - 823
   * - ``u_registers.u_counter_bank.link_silent`` and ``link_dropped``
     - 64
     - 0
     - 609
   * - ``evt_link_silent`` and ``evt_link_dropped``
     - 64
     - 0
     - 604
   * - ``sector_link_enable`` and ``sector_link_timeout``
     - 48
     - 0
     - 384
   * - ``u_list_assembly.slot_closed``
     - 64
     - 0.1
     - 505
   * - ``u_window_control.entry_open``
     - 48
     - 0.1
     - 380

The top's largest gated groups (``u_output_buffer.gen_queue[*].beat``, 1.43 mW,
clocked 62.8%) follow the photon rate. 64 gates of
``u_list_assembly...report`` serve seven flops each and are closed 99.8% of
the time; they take 571 uW, nearly all of it the gates' own clock pins and
their share of the buffers above them, about 8.9 uW a gate against about
66 uW for seven flops clocked on every cycle.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - level of the tree
     - sector cells
     - sector (uW)
     - top cells
     - top (uW)
   * - root and trunk above the gates
     - 52 (12 buf_16, 17 buf_8, 11 buf_4, 12 buf_2)
     - 1,219
     - 154 (35 buf_16, 92 buf_8)
     - 3,711
   * - leaf buffers above the gates
     - 178 (162 buf_2)
     - 1,248
     - 244 (138 buf_2)
     - 2,587
   * - gates
     - 40
     - 139
     - 171
     - 508
   * - below the gates
     - 514 (51 buf_16, 156 buf_8, 206 buf_4)
     - 1,428
     - 844 (179 buf_16, 273 buf_8)
     - 1,990

Capacitance driven by the sector's tree: 12.3 pF of wire, 4.4 pF of buffer
inputs and 8.1 pF of sink pins; weighted by the share of cycles each net
switches, 9.2 pF, of which the trunk and leaves above the gates switch 5.9 pF
on every cycle. At 1.2 V and 150 MHz, 1 pF switched on every cycle costs
216 uW. Below the gates the tree builder uses 51 buf_16 in a sector and 179
at the top, for 40 and 171 gates that drive 7 to 240 flops each: its one root
cell is set for the whole level, not for each gate. Sinks are clustered by eight, the kit's
fanout limit on clocks too, so the leaf level is set by the count of clocked
pins: every flop that moves behind a gate takes one eighth of a leaf buffer
out of the tree that runs on every cycle.

The part that does not follow the clock
---------------------------------------

The workload is not the same number of cycles at both periods: its AHB
configuration and read-back run on ``ahb_clk`` at 20 ns whatever the core
period, so the run lasts 42,508 ns (6,382 cycles) at 6.66 ns and 46,500 ns
(6,184 cycles) at 7.52 ns. Its energy is nearly the same at both: 614.0 and
606.2 nJ for a sector, 3,713 and 3,677 nJ for the chip. The 199 extra cycles at
6.66 ns cost 7.9 nJ in a sector, 39.5 pJ for each cycle in which the sector
does little, and 36 nJ or 181 pJ a cycle for the chip, 27 mW at 150 MHz. That
marginal cycle holds the clock tree, the ungated flops and whatever else
switches on every cycle of the run's quieter stretches. A straight line through the two chip figures against
frequency leaves 15.0 mW at zero frequency; it is not leakage (0.03 mW in all)
but the workload's events, which are the same in number at both periods and
take a shorter time at 6.66 ns. Power that does not follow the clock is
therefore not a target here; the clock that runs whether or not a register
changes is.

Where the 7.0 mW can come from
------------------------------

In the sector, the 401 ungated flops that change on fewer than 0.5% of cycles
take 3.68 mW with their tree, 14.7 mW over four sectors; at the top, the 271
in the first four rows of its table take 2.42 mW. The shares in the tables are
per-bit toggle rates, a lower bound on how often a gate would open. Behind
gates that open only when they change, these flops would take about 0.3 uW
each, and each new gate about 8 uW with its clock pin and its share of the
buffer above it. If the trunk above the new gates gives back only half of
these groups' tree share, the sectors save about 2.6 mW each and the top about
1.5 mW (the request line is occupied whenever the list's tail register loads,
61.7% of cycles, so it gives about 0.25 mW of its 0.82), 11.6 mW in all
against the 7.0 mW goal. The matcher's first stages (2.7 mW a sector) are already gated
at their load and hold data that is needed when they load; the time fronts
(0.66 mW) change on most cycles. Neither is a first step.

Plan
----

Registers, in the RTL. Each new gate is ``tas_clock_gate`` with ``scan_en`` on
its test enable. The gated registers load on every gated edge, with no hold
branch beneath the gate; their asynchronous resets and scan chains stay.

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - enable
   * - ``empty_cycles`` of each link (16 flops)
     - 8 a sector
     - the count would change: it is cleared while not zero, or it counts
       below its ceiling
   * - ``slot_count`` and ``slot_overflow`` of each slot (7 flops)
     - 16 a sector
     - a photon of the slot is stored or dropped, or the slot is cleared
   * - window input registers (53 flops)
     - 1 a sector
     - ``win_valid``, the port strobe that makes them count
   * - ``win_next_start_q`` (20 flops)
     - 1 a sector
     - ``win_next_hold``, the port strobe that qualifies it, since the
       broadcast moves the next start without a window write
   * - link state of each skid buffer (8 flops)
     - 8 a sector
     - one of its state changes is pending (disable, wait, silence, going live,
       a drop or the drop backlog) or one of its strobes (silence, drop) must
       fall
   * - configuration copies (``cfg_valid_q``, ``cfg_link_enable_q``,
       ``cfg_link_timeout_q``, 25 flops)
     - 1 a sector
     - an input differs from its register
   * - top: ``sector_cfg_valid``, ``sector_link_enable``,
       ``sector_link_timeout`` (49 flops)
     - 1
     - an input differs from its register
   * - top: ``evt_link_dropped``, ``evt_link_silent`` and the counter bank's
       ``link_dropped``, ``link_silent`` (128 flops)
     - 2
     - an event is set at the input or held in the register
   * - top: ``u_list_assembly.request_line`` (95 flops)
     - 1
     - a request enters the line or is still in it

The clock tree:

- The trunk and leaves lose the sinks that move behind gates; the tree builder
  is run again on the new netlist with the same skew bound.
- The root cell stays buf_16 on the first layout, since one root cell serves
  the whole level and the new gates must first be balanced against the
  ungated branches; buf_8 roots are a separate trial, judged by the clock
  report and the cells above the gates after the tree is built.
- The clock plan of document "Clock trees" (register window, skew aim 0.70 ns,
  SRAM lead and insertion delay) is derived again from the new tree.

Each new enable must reach its gate before the gate's clock, which leads the
flops' clock by the delay of the tree below the gate (0.3 to 0.6 ns at the slow
corner). The enables above are formed from registers one or two logic levels
before the loads they replace, or from the sector's window port, whose input
budget is checked at placement. Every enable that only saves power (a term
whose extra loads store the value already held) adds mutants that no port
test can see; they are counted after the RTL change and before layout, against
the mutant limits of both levels.

Judging. Power and timing at placement and global route, from sign-off's
power check on the placed layout's workload activity; detailed routing only
with timing nearly met. If the first layout misses 80.4 mW, the next attempts
take the next items of the study in order: the top's ``slot_closed`` and
``entry_open`` (0.88 mW), the 64 ``report`` gates merged into one per slot,
then the clock wires under wider spacing.

What was not measured
---------------------

- The split is at the typical corner, where sign-off measures power, and uses
  the workload's average activity; a gate's opening share is its clock pin's
  edge rate over the whole run.
- Glitch power is not counted by sign-off and not estimated here.
- The idle block's power (links enabled, no hits or tracks) is measured in a
  later record, from a quiet stretch of the workload.
