Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. They took concrete
cases through it step by step (area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards), recomputed its budgets and reported only faults
they could show with a failing case. R1 to R12 are their findings. R13 to R18
come from a second reading of the plan and the requirements, in which nothing
was run. R19 to R25 come from a reading of the first full sign-off pass (run
r08) against the requirements. R27 to R32 come from a reading of release 1.2's
clock plan (the 0.3 ns SRAM lead and the extraction with the kit's cut
resistances) before its layout was routed, by a reviewer who had no part in
it, with the requirements and the Specification; they were worked from the
figures of run r09, by hand, and no flow was run for them. R33 to R36 come
from a reading of release 1.3's plan, the 150 MHz grade, against its budgets
and mode changes before its layout, worked by hand from the figures of run
r13. R37 to R44 come from a reading of the same plan by a reviewer who had
no part in it, before the layout work, with the Specification, document
"Clock trees", the budgets and run r13's reports. R45 to R51 are the faults
that a reading of release 1.3 left for release 1.4. R52 to R59 come from a
reading of release 1.4's change plan (run r16) by a reviewer who had no part
in it, with the change script, its first routed trial and the check's
reports, before the release was built. R60 to R62 come from a reading of
release 1.5's plan against the project at ``41941b5`` before the plan was
filed. R63 to R69 come from a reading of that plan (run r19) against the RTL,
constraints and tree settings by a reviewer who had no part in it, before the
RTL or the tree changed; nothing was simulated for them but one elaboration.
R70 comes from the first bench runs of 1.5's RTL. R71 to R75 come from a
reading of the plan for a regression of release 1.5 with no mask change (new
stimulus for the sector's surviving mutants, the ``LINK_TIMEOUT`` compare to
its cycle, idle power with silent links) against the project at ``3badd2e``,
by a reviewer who had no part in it, before the bench changed; nothing was
run for them. R76 to R80 come from a reading of the plan of release 1.6
(area recovery) against the project before work on it started; nothing was
run for them. R81 to R85 are the faults that release 1.6 showed at its
ports, repaired in release 1.7, R86 and R87 those of release 1.7,
repaired in release 1.8, R88 and R89 those of release 1.8, repaired in
release 1.9, and R90 and R91 those of release 1.9, repaired in release 1.10.
Every fix below is now in the Specification or the Interface. Testbench runs
are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``LINK_ENABLE`` bits 0 to 7 clear, sector 0 closes no window,
       and an entry is freed only when all four sectors have closed it. After
       eight tracks nothing is released, and ``trk_ready`` falls once 1,024
       tracks wait. A dead but enabled link stalls its merge node the same
       way.
     - high
     - A link with nothing for ``LINK_TIMEOUT`` cycles is silent and flagged.
       Silent, disabled and waiting links with empty skid buffers are left
       out of the merge. A sector with no live link is idle and closes its
       windows on the closing global front (R83).
     - ``links`` (silent link), ``sectors`` (disabled sector)
   * - R2
     - ``pho_ready`` is held low for 40 us while hits flow on. Slots fill,
       tracks queue and the fronts run 800,000 LSB past the queued windows.
       Modulo 2^20 a queued start then reads as 12 us ahead, so its window
       opens as if on time and collects the photons of 52 us later.
     - high
     - The earliest front of the live sectors is the global front. A head
       track ending behind it is retired as a header-only list with the late
       flag, one starting behind it opens with the late flag, and one 2^18 LSB
       or more ahead waits. An output stall now also holds the hits (R14).
     - ``stall`` (40 us and 60 us)
   * - R3
     - With the table full and hits of track N waiting at the gate, N is
       reserved and read. If ``win_next`` moves on to N+1 at once, the gate
       opens and the waiting hits reach the matcher one or two cycles before
       N is written, and miss it.
     - high
     - ``win_next_*`` moves through the broadcast registers with ``win_*``
       and changes only in the beat that writes N. The gate also holds items
       at or after the start of a window in the sector's input register or
       table-write stage.
     - ``lagging``, which fills the table while hits of the
       next track wait at the gate
   * - R4
     - A track every 36 cycles, 108-cycle windows, eight entries, and link 31
       quiet from cycle 1,000 to 1,220 (within the marker rule). Sector 3
       stops while the others run on, every entry stays held, window 33
       opens near 1,240, and the other sectors give its hits from 1,224 on to
       window 32 with no flag.
     - high
     - ``win_next_hold`` is also set for a sector that has closed an entry
       another sector still holds, so a sector that runs ahead waits for the
       head window. The sector furthest behind never waits on this rule, so
       the holds cannot deadlock.
     - ``lagging``, with lists against the model and
       ``TRACKS_LATE`` at 0
   * - R5
     - A node passes a hit only once its other input holds a later item. With
       eight perfectly staggered links at 1/8 of a cycle, a hit waits 7 cycles
       in the tree, 16 from port to store. Random arrivals at exactly the
       capacity gave 0.999 hits a cycle a sector in a queue model.
     - high
     - The 10-cycle bound is the pipeline depth, for a hit that is never
       held. Waits for other links and backpressure are flow control.
       Capacity is one item a cycle a sector while every enabled link holds
       an item.
     - ``latency`` (directed unheld hit, with the assertion in the sector
       RTL), ``workload`` (``hits_per_cycle`` at least 4.0)
   * - R6
     - ``LINK_ENABLE`` is written with link 0 off and the core is reset alone.
       The register still reads link 0 off, the core's copy is back at its
       reset value, and a dead link 0 stalls sector 0. An AHB reset alone gives
       the mirror case.
     - medium
     - After a core reset the AHB side sends the whole configuration again,
       and ``hit_ready`` and ``trk_ready`` stay low until the core holds it.
       An AHB reset alone sends its reset values to the core.
     - ``resets``
   * - R7
     - Windows 1,000 to 1,200 and 1,100 to 1,300 are both 50 LSB from a hit
       at 1,150. The lower entry index depends on which sector freed an entry
       first, which the model cannot predict.
     - medium
     - Each entry keeps its release sequence number, and equal distances go
       to the track released first.
     - ``ties``, under two idle patterns
   * - R8
     - Link 3 is disabled with hits at 5,000 and 5,010 in its skid buffer.
       They are counted but never merged, and when the link is re-enabled
       30 us later the stale head reads as 22 us ahead and blocks the link for
       about 3,000 cycles.
     - medium
     - What the skid buffer holds at the disable is merged, and later items
       are dropped with ``hit_ready`` high. A re-enabled link drops items
       older than the merge front and resumes at the first one that is not.
       Drops are counted.
     - ``links`` (disable and re-enable)
   * - R9
     - At 1.8 photons a cycle a 64-photon list comes every 35.6 cycles and
       needs 34 reads. Waiting about 5 cycles for the last read data before
       the next list gives 39 cycles a list, 1.64 photons a cycle.
     - medium
     - The next list's header and reads start in the cycle after the
       last read. The ceiling 2n/(n+2), 1.94 for 64 photons, is stated.
     - ``workload`` with odd counts per sector and back-to-back lists
       (``photons_per_cycle`` at least 1.8)
   * - R10
     - A scan flop's clock-to-output at the slow corner is about 0.34 ns,
       against an SRAM data hold of 1.02 ns and an address hold of 0.89 ns.
       Every data and address pin misses hold by 0.6 to 0.8 ns at the slow
       corner and by about 0.3 ns at the fast one. Two delay cells on 48 pins
       of each of the top's 10 macros take 7.8% of its cell area.
     - medium
     - Every SRAM clock pin arrives about 0.5 ns before the flop target,
       within the 0.8 ns skew, which leaves about one delay cell a pin. The
       rest is repaired at both corners.
     - placed slow- and fast-corner hold report on SRAM pins, and the
       hold-buffer area per level
   * - R11
     - If the maximum output delay counts from the clock port, ``pho_data``
       must leave within 7.52 - 0.225 - 3.8 = 3.495 ns of the port's edge,
       which caps the insertion delay near 2.9 ns while 5.1 ns is allowed.
     - medium
     - Minimum and maximum port delays count from the mean clock arrival at
       the registers at each corner, and port registers sit near that mean.
     - top timing after the clock tree on ``pho_*`` paths
   * - R12
     - A west strip 60 um wide (165,000 um2) would hold 112,000 um2 of
       counters, incrementers, read mux and port buffers, 68% dense with
       1,088 nets crossing it.
     - low
     - The strip is about 100 um wide (41% dense).
     - the floorplan check in CI
   * - R13
     - A window is written into a sector whose front has already passed its
       end. If a window closed only when a later item left the store stage,
       it would wait there for an item that may never come while the sector
       is held or quiet. The entry is never freed and the sectors deadlock.
     - high
     - Every open entry is compared with the front in every cycle, so a
       window written behind the front closes at once with a count of 0.
     - ``wrap`` (window behind the front)
   * - R14
     - The output is stalled and every slot holds a closed list. The head
       track has no slot, so the time gate does not hold for it, and the
       sectors pass the hits of its window as unassigned.
     - high
     - Every sector is held while the head track lacks a slot and the oldest
       list is closed in every sector. The hits wait behind ``hit_ready``
       until the output drains.
     - ``stall`` (output stall with full slots)
   * - R15
     - A sector whose links are all silent but still enabled closes no
       window and stops the chip. Disabling its links froze its front, which
       then held back the global front.
     - high
     - A sector with no live link and nothing in flight is idle. It takes
       no part in the global front, its own front follows the global front,
       and its windows close on the closing global front (R83).
     - ``sectors`` (silent sector, disabled sector)
   * - R16
     - After a core reset every front reads 0. A first track at 900,000 reads
       as behind it modulo 2^20 and is retired as late. One at 300,000 reads
       as 2^18 or more ahead and waits for a front that only its own hits can
       move, so it opens late once they have passed the gate.
     - high
     - Each sector reports ``front_valid``, set by its first item. Without a
       valid global front a head track is opened without the early and late
       tests and without the late flag.
     - ``wrap`` (tracks after reset far from time 0)
   * - R17
     - A busy link is re-enabled. If it resumed only at its next time marker
       it would never resume, since a link with hits to send sends no marker.
     - medium
     - A re-enabled link resumes at its first item not older than the merge
       front. A disabled link takes items and drops them, so it never backs
       up.
     - ``links`` (busy re-enabled link)
   * - R18
     - The order of the lists was not given. In completion order a long
       window can stay open while 17 later tracks are released and sent, and
       its 5-bit sequence number then reads as newer than theirs, which turns
       a tie the wrong way.
     - medium
     - Lists leave in release order, header-only lists included, so the live
       sequence numbers span at most 15.
     - ``ties``, with one long window overlapping more than 16 later ones,
       and the list order checked against the model in every run
   * - R19
     - A master released by ``ahb_resetn`` drives a NONSEQ write of
       ``LINK_ENABLE`` in the first cycle after the reset. The slave samples
       it while its synchronized reset is still low, answers OKAY with
       ``ahb_readyout`` high and drops the write. A read there returns data
       that no register gave.
     - high
     - The transfer flag is cleared by the reset pin itself, so the address
       phase is taken at the first edge, and the data phase waits
       (``ahb_readyout`` low, OKAY) until the port has left reset, two wait
       states for a transfer in that cycle. The interface's rule that address
       phases are taken from the second edge is gone. The only RTL change after
       the freeze.
     - ``resets`` (both seeds): a read and a write in the first cycle after
       ``ahb_resetn`` rises, released at twelve times after the clock edge,
       alone, inside a core reset and with both, held to two wait states; the
       runs fail on the RTL before the fix
   * - R20
     - The notch was 923.04 x 907.20 um, 35% of the width and 31% of the
       height. A track-interface block built to a third of each side
       (876.64 x 961.38 um) is 54 um too tall for it, and the floorplan check
       passed anything within 5 points.
     - medium
     - The notch is a third of each side rounded up to the grid,
       876.96 x 963.90 um, in the same bounding box. Its height comes from the
       SRAM back gaps and the band under the notch. The check holds it to a
       third plus at most one grid step, and fails on the old notch.
     - ``make floorplan-check`` and its bad case ``notch.def``; run r09
   * - R21
     - The flat skew was 0.780 ns against 0.8 ns, and the sector's SRAM clock
       pins led its registers by 0.559 ns against the planned 0.5 ns. The
       flow aimed at 0.5 ns on placement estimates and on the platform's via
       resistance of 2 ohm a cut, where sign-off extracts 20.
     - medium
     - The routed sector is extracted with the kit's cut resistances and each
       SRAM clock buffer is resized to the planned lead.
     - flat clock report of run r09: the sector's SRAM lead 0.559 to
       0.500 ns, flat skew 0.780 to 0.776 ns, insertion 2.775 to 2.581 ns,
       worst SRAM read path +1.23 to +1.12 ns (slow)
   * - R22
     - Mutant 9, a counter clock-gate enable stuck at 1, changed no port and
       survived.
     - low
     - Open. A checker bound to the kit's clock-gate cell, which fails a run
       when a counter's gate never closes, caught it in a scratch copy (30 of
       30). The sign-off command's design check refuses a bench that reaches
       inside the design, and the RTL is frozen, so no test in the project
       can see it.
     - sign-off ``mutants`` (survivor 9)
   * - R23
     - The reset runs started from the simulator's initial values, where the
       requirements ask for resets from a random start state.
     - medium
     - The ``resets`` runs start from a seeded random value in every register
       and memory word of the RTL, with the simulator's run-time options for
       random initial values and the run's own seed.
     - ``resets`` with ``+seed=1`` and ``+seed=2``
   * - R24
     - The specification planned the top at about 11,000 placed cells. It
       synthesized to about 19,000 and placed 29,671 (33,315 after global
       routing). Every port had a buffer, also those wired straight to a
       sector pin; timing-driven placement buffered ``scan_en`` and
       ``test_mode``; the reset tree split its loads into halves and left
       leaves half full; and every sector input had a diode.
     - medium
     - The mode nets are held from timing-driven buffering, the reset tree is cut into whole
       subtrees, and diodes stand only where the abstract states no gate
       area. The port buffers stay, since sign-off asks for a buffer at
       every port that switches. The planned size is corrected, with its
       derivation.
     - ``scripts/cell_table.py`` (Specification, section Top size); run r09
   * - R25
     - Neither level had spare cells for a metal-only change after tape-out.
     - low
     - About 1% of each level's cells are spares (inverters, NAND, NOR, mux
       and scan flops), named ``spare_<kind>_<n>``, tied low, spread evenly
       before routing and held from repair.
     - the floorplan check's spare-flop item; run r09
   * - R26
     - The sector's mutant draw, simulated through the top's bench, left five
       survivors (26 of 30 over all modules, 19 of 20 in control logic), all
       in idle sectors and silent links: situations no run reached. The
       reference model also kept an idle sector's merge front at its last
       item, where the Interface has it follow the global front.
     - medium
     - The ``sectors`` run puts sector 1 idle while windows are written, and
       the ``links`` run disables a silent link as it sends again, at 16
       delays. The model follows the global front. Mutant 109 (the silence
       count where it holds at its top) changes no port and stays listed
       (document "Verification", section Mutants of the sector).
     - sign-off ``mutants`` of the sector, run r11: 30 of 30 and 19 of 20;
       the model's pytest case for the idle front
   * - R27
     - The top's tree gives each sector pin the latency of the slow view's
       latest register, so a sector's mean lands about half its register
       spread before the top's mean, where the plan asks for the means within
       0.05 ns of T. With the view now on the kit's cuts and 12% more
       capacitance, the shift grows by about 0.1 ns *(estimate)*, and a
       sector SRAM may become the earliest pin.
     - medium
     - Not changed in release 1.2. Once the flow extracted as sign-off does,
       the sectors' means came 0.036 to 0.060 ns before the top's, the
       latest pin is a top register and the earliest a top SRAM, so the
       offset does not reach the skew. The flat clock report states it
       (document "Clock trees", section Flat figures).
     - ``make clock-report``, run r13
   * - R28
     - At the top, the SRAM clock target averaged the 168 ``ahb_clk``
       registers (0.44 ns) into the ``core_clk`` mean (2.625 ns), so the
       target was 0.065 ns early and the top's SRAM pins came out early.
     - medium
     - The target counts only ``core_clk`` registers.
     - the clock tree stage's report of the registers' mean; ``make
       clock-report`` (top SRAM lead), run r13
   * - R29
     - The derivation claimed that one delay cell still covers every SRAM
       data input at a lead of 0.3 ns. At the ends of the SRAM band and the
       register window, ``DIN`` lacks 0.11 ns with one cell at the slow
       corner, and the fast corner's offset is 0.42, not 0.55, times the
       slow one.
     - low
     - The Specification budgets up to two cells on every data and address
       pin (2.5% of the top's cell area), and the lead is no longer said to
       be bounded by the hold cells.
     - the hold-buffer shares of ``make clock-report``, run r13
   * - R30
     - Several figures of the derivation were off: the skew is L + 0.276 ns
       on r09's spreads, not L + 0.26; the skew bound counted the 0.1 ns of
       margin twice; the track-buffer reads lose up to 0.273 ns at the
       earliest top SRAM; a sector SRAM may sit 0.05 ns before T, so the plan
       spread is 0.60 ns; and the port window and the boundary hold estimate
       still used the 0.25 ns flop window.
     - low
     - Each figure corrected in document "Clock trees", section SRAM lead,
       and in the Specification's clocking and port budget sections.
     - the flat clock report and flat timing, run r13
   * - R31
     - With the kit's cut resistances set before routing, the routes change,
       so r09's spreads, on which the projection rests, do not describe the
       new layout.
     - low
     - The projection is checked on the routed layout of release 1.2, and
       the layout's own figures are compared with sign-off's on the same
       routed database (``make rc-compare``).
     - ``make clock-report`` and ``make rc-compare``, run r13; the
       comparison also showed the router's extractor 20% to 25% high on the
       top's clock trunk, and the flow moved to sign-off's extraction
   * - R32
     - ``make clock-report`` exits 1 above the 0.70 ns aim, so a layout that
       meets the 0.8 ns limit but misses the aim fails ``make signoff``'s
       own checks.
     - low
     - Kept: the revision holds release 1.2 to the aim. A miss after three
       well-founded attempts stands in ``signoff/pending`` under a key
       without a colon, with its best figure.
     - ``make flat-bad`` (a skew between the aim and the limit fails the aim
       alone)
   * - R33
     - At 6.66 ns every setup slack of release 1.2 falls by 0.86 ns: sector
       +0.833 to -0.027, top +0.673 to -0.187, flat +0.700 to -0.160 ns. With
       the fill the worst would be -0.312, -0.451 and -0.376 ns, so the cut is
       about twice the top's margin with fill (+0.409 ns).
     - high
     - Both levels are laid out again from synthesis at 6.66 ns and signed
       off under both grades' limits. The one-bit event counters add a
       constant 1, which takes the link event registers off the carry chain.
     - the path classes of run r14 (``make paths-place``). Sign-off of both
       grades and ``make fill-timing``, run r15
   * - R34
     - The ``LINK_TIMEOUT`` default of 4096 cycles spans 27.3 us at 6.66 ns,
       where the Interface promised that items 30 us apart are safe before
       configuration. A link with 28 us gaps goes silent and loses items.
     - medium
     - The default stays 4096, since one GDS serves both grades and the
       frozen cases read 0x00001000 after reset. The Interface gives its span
       in each grade, and software writes ``LINK_TIMEOUT`` for longer gaps
       (at least 4,505 cycles for 30 us).
     - the Interface text, and from release 1.4 on the ``resets`` runs, which
       show a link with 4,505-cycle gaps silenced by the default and kept
       live under a written 8,000 (row R48)
   * - R35
     - At 6.66 ns the track-buffer reads keep about +0.02 ns at 1.2's lead.
       1.2's fill reserve of 0.31 ns would need a lead of 0.59 ns and a skew
       of about 0.83 ns, over the limit, while the 0.70 ns aim bounds the
       lead at 0.46 ns.
     - medium
     - The reserve is dropped for these reads, and the fill's cost is
       measured on them. The lead is derived again (document "Clock trees",
       section SRAM lead at 6.66 ns) at 0.4 ns. The reads kept +0.68 ns or
       more at 6.66 ns, so none moved to two cycles.
     - the flat clock report and ``make fill-timing``, run r15
   * - R36
     - The core reset's minimum of 8 cycles rested on any 60 ns holding three
       ``ahb_clk`` edges. At 6.66 ns, 8 cycles are 53.28 ns, which may hold
       only two.
     - low
     - The minimum stays 8 cycles. It rests on ``core_running``, which stays
       low for more than 10 cycles (66.6 ns), and the comment in
       ``tas_config_transfer`` gives 53.28 ns.
     - the derivation (Specification, section Resets). The ``resets`` runs
       with ``+period_ns=6.66``, which exercise it only at the bench's reset
       lengths and phases, with no metastability
   * - R37
     - The plan derives only the SRAM lead. The worst paths at 6.66 ns are
       logic and port paths (``pho_ready`` into the output queues, the track
       buffer's head into the broadcast, the counters), which 1.2's figures
       show at -0.03 to -0.19 ns and which the plan does not measure.
     - high
     - The paths are sorted into classes at placement and on the routed
       layouts before any fix, and each class is fixed at its cause.
     - ``make paths-place`` and ``make paths-final``, run r14
   * - R38
     - The lead table of the plan gave the output-buffer reads 1.2's
       track-buffer figure (+0.880 ns) where r13 had +1.30 ns, and the output
       buffer is read every cycle, so a two-cycle read cannot serve it. The
       track-buffer reads spread by 0.55 ns over the banks, so the capture
       flops' clock matters as much as the SRAM pins'. The plan lands on the
       skew aim with no margin.
     - medium
     - The two-cycle read is named for the track buffer only. The reads are
       measured per class on the routed layout and with the fill.
     - ``make paths-final`` (run r14), ``make fill-timing`` and the flat clock
       report, run r15
   * - R39
     - The sector's share of each port path in document "Sector port budgets"
       and in the Specification was worked at 7.295 ns and is 0.86 ns less at
       6.66 ns.
     - low
     - Both documents give the share at both periods. The budgets keep their
       values in nanoseconds.
     - the sector's port paths in sign-off of ``tas_sector_150``, run r15
   * - R40
     - The event counter adds 1 where it added its step. In scan shift every
       gate is open and the RTL now adds 1 where it added 0, which is
       invisible only because every count flop takes its scan input. A gate
       stuck open now miscounts, so mutant 9 may be caught. The tightest
       counter paths (``u_dropped`` and ``u_photons_sent``, wider steps) do
       not change.
     - low
     - Kept: the counts are equal at the ports in every mode. The change is
       named in the Specification, section Release 1.3.
     - sign-off's equivalence check of the RTL against each netlist, ``make
       scan-top``, and the mutant draw of run r15
   * - R41
     - At 6.66 ns the core reset's handshake holds by only about 2 ns: the
       synchronizer's release plus one cycle, less the reset tree, is about
       62 ns against the 60 ns that three ``ahb_clk`` edges need.
     - low
     - The minimum stays 8 cycles, derived from ``core_running`` (R36).
     - the derivation in the Specification, section Resets
   * - R42
     - The marker rule, a marker every 256 cycles of a link without hits, is
       1.70 us at 6.66 ns against 1.93 us at 7.52 ns, a stricter demand on the
       links' deserializers.
     - low
     - The rule stays in cycles. The Interface states the grade's period, and
       chip integration takes it from the integration notes.
     - the ``links`` and ``lagging`` runs of the frozen bench at 6.66 ns
   * - R43
     - ``make signoff`` ran only the 133 MHz configurations, and the 133 MHz
       top read the sector's report of the other grade.
     - high
     - ``make signoff`` runs all four configurations, each grade into its own
       folder, and each top reads its own grade's sector report.
     - ``make signoff`` of run r15
   * - R44
     - The SRAM's Liberty has a minimum pulse width of 0.4 ns and no minimum
       period, and its datasheet gives no cycle time, so the macro's cycle at
       6.66 ns is not checked by any tool.
     - medium
     - Not fixed. It is listed as unchecked in the README.
     - none
   * - R45
     - ``ID`` reads 0x7A50_0102 on releases 1.2 and 1.3, although every mask
       of 1.3 is new, so software and production test cannot tell them apart.
     - medium
     - Release 1.4 reads 0x7A50_0104 through two tied-off spares of the top
       (a mux and a tie net). The Interface says that 1.2 and 1.3 share
       0x7A50_0102, that no part reads 0x7A50_0103, and that each new mask
       set reads a new ``ID`` from now on.
     - the equivalence of 1.4's RTL with its netlist and the bench's reads of
       ``ID`` (``workload``, ``resets``, ``latency``) in the whole sign-off
       runs of 1.4 at both periods, run r17
   * - R46
     - The router's design repair warns of 4 top nets ahead of set or reset
       pins that switching neighbours could move by a large share of the
       supply, and names one. A glitch on an asynchronous reset loses state,
       sign-off makes no noise check, and the nets were not traced.
     - high
     - ``make reset-noise`` traces every net into a set or reset pin of both
       levels on a coupled extraction, against a bar of 0.40 of the supply
       measured in ngspice (document "Clock trees", section Coupling noise on
       the reset nets). On 1.3 ``net17070`` is over it, at 1.04 of the bar
       (0.88 in ngspice), and 1.4 routes it again at three times the minimum
       spacing (0.40 of the bar). The named net reads 0.77 of the bar and
       stays as it is.
     - ``make reset-noise`` and ``make reset-noise-bad`` on 1.3 and 1.4,
       runs r16 and r17
   * - R47
     - The bench's power-up reset holds ``ahb_resetn`` for 12 core periods,
       79.92 ns at 6.66 ns, under the Interface's 80 ns. The first transfer
       after both resets held it for as little as 60.48 ns.
     - medium
     - Both are timed in register-clock periods: 90 ns at power-up, and at
       least 80 ns before the first transfer after both resets, at any core
       period.
     - a probe of every reset the bench drives, at both periods (document
       "Verification", section Bench after release 1.3)
   * - R48
     - R34 named no test: no run shows a link silenced by the default
       ``LINK_TIMEOUT`` or the same link kept live under a longer written
       timeout. Every run that silences a link first writes a short timeout.
     - medium
     - Both ``resets`` runs send two hits 4,505 cycles apart on one link with
       the default in force (the link goes silent and one hit is dropped),
       then again after 8,000 is written (both hits stored). Gaps and
       timeouts are in cycles, so the case holds at both periods.
     - the ``resets`` runs at both periods. A core that takes 8192 for 4096,
       or one that caps the timeout at 4096, passes the old bench and fails
       these runs
   * - R49
     - The latency assertion checks only hits whose path is empty. A held
       hit has no bound, and a bound needs an assertion in the sector's RTL,
       which a metal-only release cannot change.
     - medium
     - Kept for the next base-layer release: the Specification bounds a held
       hit from the cycle its hold ends, the sector asserts it, and a copy
       with the store's write one cycle late shows the assertion fail.
     - none in release 1.4
   * - R50
     - The router's warning comes from design repair, which a metal-only
       stage does not run, so its silence after the change proves nothing
       about the reset nets.
     - medium
     - The nets are judged on a coupled extraction of each routed layout by
       the project's own check, which runs on 1.3's and on 1.4's layout in
       ``make signoff``, and not by the warning.
     - ``make reset-noise`` on both releases, run r17
   * - R51
     - The function check allows twelve bench runs and each design
       description has twelve, so a new stimulus cannot be a new run.
     - low
     - R34's stimulus is folded into the two ``resets`` runs, which take
       1.1 to 1.4 s each. The twelve runs take 6.5 to 7.7 s against the
       check's 40 s.
     - the function check of all four configurations, run r17
   * - R52
     - The change script lists six nets to route, but the router moved 27
       neighbours of ``net17070`` as well, to clear the spacing of its new
       route: among them the reset nets ``net17069`` (four more vias) and
       ``core_reset_tree_10_net``, ``scan_in[12]``, sector scan inputs, the
       ``test_mode`` net into ``u_sector1`` and 14 sector port nets. The 1.4
       configurations had no ``nets_rerouted`` goal, and the plan said every
       other wire stays.
     - medium
     - The goal bounds ``nets_rerouted`` at 33 in both configurations, the
       plan is corrected, and run r17 lists the nets. Their timing is read
       from 1.4's own sign-off, flat and fill timing at both periods. The
       reset into ``u_sector0`` loses 0.027 ns with the fill (+0.145 ns flat).
     - sign-off's frozen check and goals, ``make fill-timing`` on 1.4, run
       r17
   * - R53
     - The platform's extraction rules give coupling only at the minimum
       spacing, so a neighbour one track off counts as ground.
       ``net17053`` runs 1,386 um beside ``net9231`` at 0.64 um and read
       0.000, and the choice of the net to fix followed from which neighbours
       sat at exactly the minimum spacing.
     - medium
     - The check counts the nearest unshielded wire on each side out to two
       free tracks by the rules' ground terms, judges the bar on that figure
       and reports both. ``net17053`` reads 0.308 (0.77 of the bar), and seven
       nets of 1.4 are over half the bar, none over it.
     - ``make reset-noise`` on 1.3 and 1.4, and the ``one_track_off`` case of
       ``make reset-noise-bad``
   * - R54
     - By the same count 1.3's ``net17070`` reaches 0.443 of the supply, over
       the bar, so "no net of 1.3 over the bar" is not shown. The ngspice run
       used the same blind extraction.
     - medium
     - The check now gives 0.416 (1.04 of the bar), and ngspice with the
       added couplings 0.354 (0.88). Release 1.3 is recorded over the bar on
       this net, and ``make signoff`` reports it as 1.3's known result.
       Release 1.4 replaces it.
     - ``make reset-noise`` and ``make reset-noise-net`` on 1.3
   * - R55
     - After the change the check gave ``net17070`` 0.000 whatever the
       spacing, so it could not show that the rule held. 722 um of its run sit
       at exactly 0.63 um, 333 um of them beside ``scan_in[12]``.
     - low
     - The check's spacing test holds every net under the rule at 0.63 um on
       Metal2 to Metal5 from the DEF, and the wider count gives ``net17070``
       0.159, mostly from ``scan_in[12]``.
     - ``make reset-noise`` on 1.4 with ``NOISE_SPACED_NETS``, and the
       ``spaced_net_crowded`` case of ``make reset-noise-bad``
   * - R56
     - The 1.4 GDS and mask comparison in the build were older than the
       routed top and held the ID edit alone.
     - low
     - The GDS stages now run when their inputs' content changes, and run
       r17 quotes only the comparison of the clean build.
     - ``make mask-diff`` in ``make signoff``, run r17
   * - R57
     - ``scripts/eco_chains.py`` printed a changed chain length and exited 0,
       so a chain that lost or gained a flop in the change would shift
       through and pass.
     - low
     - With ``--same`` (release 1.4) it fails on any changed length, and
       ``make eco-chains-bad`` adds a netlist whose chain skips a flop.
     - ``make eco-top-1-4`` and ``make eco-chains-bad``
   * - R58
     - The change script cleared ``dont_touch`` on each edited instance and
       never set it again, so ``spare_mux2_0`` lost it.
     - low
     - Each instance's flag is restored after its pins are reconnected.
     - the change script of release 1.4
   * - R59
     - Under the default timeout the ``resets`` runs bracketed the silencing
       between 1,600 cycles (live) and 4,505 (silent), and the generator's
       margin keeps every live idle under 2,458 cycles, so a core that
       silences a default link after 2,048 cycles might pass.
     - low
     - That core already failed, since the drained links of its sector also
       timed out before the read. The silent half now sends a live gap of
       2,460 cycles before the 4,505-cycle one, and the generator checks the
       dropped items. A core whose default acts from 2,821 to 4,501 cycles
       still passes, which is listed as not checked.
     - the ``resets`` runs at both periods, and a sweep of the core's
       default in copies (document "Verification", section Bench after
       release 1.3)
   * - R60
     - Release 1.5's power goal was first set from the premise that the
       registers were mostly ungated, while about 2,140 of a sector's 2,746
       flops, every top counter and every SRAM port were already gated, so
       gating alone at the leaves would have found little.
     - medium
     - Power is split by register group and by level of the clock tree before
       any change, and the plan follows that split: the idle ungated groups,
       the tree above the gates and the gates' own cost.
     - ``make power-study``, run r19
   * - R61
     - A fault meant to show the held-hit latency assertion could not do it:
       a late write of a hit that was never held trips ``a_latency`` first,
       and a delay within the held bound's spare cycles trips neither.
     - medium
     - The fault delays only hits released from a hold, by more than the
       bound's spare cycles, and its expected message names
       ``a_held_latency``.
     - sign-off's ``faults`` check of both sector configurations
   * - R62
     - An enable that only saves power adds mutants that no test at the
       ports can catch, and the testbench is locked for release 1.5.
     - medium
     - Each new gate is the register's only hold. Where the register's next
       value differs from its value (``empty_cycles``, the slot counts), a
       gate held open changes state that the ports show; the configuration,
       event, window and request-line enables only save power, and their
       mutants are counted against the limits before layout. A survivor is
       listed in the run record with the test it would need.
     - sign-off's ``mutants`` check on release 1.5's RTL, run record of
       release 1.5
   * - R63
     - ``win_next_start_q`` loads only on ``win_valid`` in the plan, but the
       broadcast also moves ``win_next_start`` with no window write (a
       retire, or a track that reaches the head after its predecessor left).
       A sector would then hold items against a stale next start.
     - high
     - ``win_next_start_q`` has its own gate on ``win_next_hold``, the strobe
       that qualifies it, so it loads at the same edge as
       ``win_next_hold_q`` whenever that hold is set.
     - ``lagging`` and ``stall`` runs; the bench at both periods on 1.5's RTL
   * - R64
     - The link-state enable listed the silence strobe but not the fall of
       the drop strobe: after one drop ``dropped_q`` would stay set and the
       drop counter count on every cycle.
     - medium
     - ``dropped_q``, ``went_silent_q`` and the drop backlog are terms of the
       enable.
     - ``links`` and ``sectors`` runs; a random comparison of the old and
       new skid buffers over 3,000 cycles with link timeouts, disables and
       drops (run r20)
   * - R65
     - One gate serves a slot's count and overflow flag and opens on a drop;
       with the count's old next value (``count + 1``) a full slot would count
       on and wrap to zero.
     - medium
     - The count adds one only below full, from the slot's own count, and the
       overflow flag takes the full bit; a gate held open then changes the
       count, which the headers show.
     - ``overflow`` run
   * - R66
     - One root cell serves a whole level in the tree builder, so buf_8 roots
       for the gates' trees would also replace the level's own root and the
       240-flop matcher tree's, while the new gates must be balanced against
       the ungated branches within the 0.15 ns bound.
     - medium
     - The first layout keeps buf_16 roots; buf_8 roots are a separate trial,
       judged by the clock report and the cells above the gates. Release 1.6
       cuts each gate's root after the tree is built, to the smallest buffer
       that keeps the slew at its loads and its registers in the window
       (document "Clock trees"; run r23).
     - flat clock report (register window, skew aim, SRAM windows) and
       ``make power-study`` on the routed layout
   * - R67
     - Only the ``win_valid`` enable was checked against its budget. The
       sector's configuration enable starts at the ``cfg_*`` ports and a
       25-bit compare, the link-state enable at ``hit_valid`` and the 20-bit
       merge-front compare, and the top's event enables at a 64-input OR of
       bits from four sectors.
     - low
     - The paths that end at the new gates' enable pins are reported by group
       at both corners after placement and after routing.
     - placement and global-route timing reports, sign-off timing
   * - R68
     - Every new enable has a stuck-at-one mutant that only changes power,
       and the ceiling term of the ``empty_cycles`` enable would repeat
       mutant 109 in each link.
     - low
     - ``empty_cycles`` saturates in its next value and its gate opens while
       it counts, so no ceiling term is left in the enable; the mutants are
       drawn on 1.5's RTL before layout.
     - sign-off's ``mutants`` check of both levels on 1.5's RTL
   * - R69
     - The study's shares are per-bit toggle rates, not gate openings; the
       request line is occupied on at least 61.7% of cycles and saves about
       0.25 mW, not 0.64; the ``report`` gates cost 8.9 uW each, not more
       than their flops; the top's table holds 271 flops.
     - low
     - Run r19 states these figures, and the estimate of the saving becomes
       11.6 mW.
     - ``make power-study`` on 1.5's routed layout
   * - R70
     - A flop with an asynchronous reset behind a closed gate took no reset
       in simulation when the reset was low from time zero, with no falling
       edge: the link state of every skid buffer started at random, and every
       list of the first bench runs came out empty.
     - high
     - Every new gate that drives flops with a reset also opens while that
       reset is asserted, so the flops take the reset at a clock edge as
       well; in silicon the reset acts without it.
     - every bench run at both periods, the random comparison of the skid
       buffers, ``make reset-x`` (four-state reset)
   * - R71
     - A new bench run fails the design check in all four configurations
       and in CI, since the sign-off command takes twelve runs at most and
       every design description already lists twelve. An extra bench does
       not count at a release.
     - high
     - Every new stimulus goes into a run that is already listed
       (``links`` and ``overflow``).
     - sign-off's ``design`` and ``bench`` checks of all four
       configurations, run r22
   * - R72
     - A silence count that jumps to its ceiling after one idle cycle would
       fail ``workload`` and ``links`` already, so mutant 1 changes less than
       run r20 says.
     - high
     - The mutant table gives bit 0 of the saturation term stuck at 1, so
       the count runs two steps a cycle and a link goes silent after 2,049
       idle cycles under 4096. Every link idles 2,300 cycles and
       ``LINK_SILENT`` is read.
     - ``links``; sign-off's ``mutants`` check of both sector
       configurations, run r22
   * - R73
     - A write to slot 1 after slot 3 has closed changes no port, since a
       clear writes no SRAM word and the count has left with the close
       report, so a test with slot 3 closed passes on mutant 3.
     - high
     - Slot 3's window stays open across slot 1's write, with photons
       before and after it, and a second rotation gives slot 1 a retired
       track. The dependence on the RTL's slot order is written beside the
       stimulus, and the generator checks it against the model's release
       count.
     - ``overflow``; sign-off's ``mutants`` check of both sector
       configurations, run r22
   * - R74
     - The core's reset copy of ``LINK_TIMEOUT`` never acts, and the
       generator refuses a case whose live link idles beyond 60% of its
       timeout or whose timing variants disagree, so a last-live and
       first-silent pair cannot be written as the cases stood.
     - high
     - The Interface states the boundary from the port transfer of the
       link's last item, and the model's reference timing takes it. The pair
       is named in the generator, exempt from the margin and from the
       variants' agreement, and judged by ``LINK_SILENT`` and
       ``SECTOR_DROPPED`` reads. Copies with the compare one cycle early or
       late fail. The reset copy stays listed as visible at no port.
     - ``links`` at both periods, the pytest case
       ``test_timeout_boundary_from_the_last_transfer``, the two copies
       (document "Verification", Regression of release 1.5)
   * - R75
     - The idle window holds about 141 cycles of the workload with every
       link live, and the top's idle configuration gives one sector figure,
       so silent links and the 133 MHz grade cannot be measured, and a
       longer workload would move the power goal's figure.
     - medium
     - The workload is left alone. The ``links`` run marks a silent stretch
       of 1,500 cycles, and separate idle configurations for each state and
       period name their own window and sector figure.
     - ``make power-idle`` at both periods, run r22
   * - R76
     - The requirements give 52% as the starting utilization, and the
       floorplan check holds the sector to its setting, so a start at 65%
       reads as a departure from the requirements unless it is stated as a
       later revision's start with its reason.
     - medium
     - The Specification gives both starts: 52% from the requirements for
       releases 1.0 to 1.5, and 65% for release 1.6 as area recovery. The
       setting is 0.65, and the check holds the floorplan within 2 points
       of it.
     - the derivation in document "Floorplan", section Sector; the floorplan
       check of both levels
   * - R77
     - Raising ``utilization`` alone leaves the sector as it is, since the
       core's width is the fixed ``core_width`` and only the floorplan check
       reads ``utilization``. The goal of 745,000 um2 allows 2,264 sites at
       most (2,265 give 745,076 um2).
     - high
     - ``core_width`` is derived from the goal: 1,086.72 um (2,264 sites), a
       die of 744,753 um2. ``utilization`` states what that core gives
       (65.0%).
     - the derivation; sign-off's ``die_area_um2`` goal in the sector
       configurations
   * - R78
     - A sector that misses its area goal is ``OPEN``, and with it the
       ``levels`` check of both tops, which the plan's own condition for done
       forbade.
     - high
     - Both outlines meet their goals by derivation before layout (744,753
       against 745,000 um2, 6,837,488 against 6,850,000 um2). The run record
       must give the verdict of every configuration with its goals, and
       ``signoff/pending`` may take no row for a goal.
     - the sign-off and release section of the run record;
       ``signoff/pending``
   * - R79
     - "No overflow" was undefined in the plan, while release 1.5's sector
       and top already held gcell edges over the adjusted capacity.
     - medium
     - No overflow means that the router's own report ends with no gcell
       edge over its capacity; the router stops with an error otherwise.
       Edges over the adjusted capacity, which it reports apart, are counted
       by region and layer beside release 1.5's before and after each
       change. The router writes its congestion report only when an edge is
       over the adjusted capacity, so global routing now removes the old
       report first.
     - the router's own report and the flow's count by region in ``make
       study``, before and after
   * - R80
     - ``make signoff`` runs both grades side by side, so the locked bench's
       40 s is shared by two benches on one machine. Run r22's bench took
       32 s at both periods on a loaded machine.
     - medium
     - The release run records each bench's seconds, and ``make signoff
       SIGNOFF_SERIAL=1`` runs the grades one after the other, for a release
       build whose bench passes 30 s.
     - the benches' seconds in the release run; a release build that runs
       the grades one after the other when a bench passes 30 s
   * - R81
     - An item of a silent or waiting link was checked against the time of
       the last item that left the merge tree, while nodes on its path
       already held later items of other links. It left the tree after
       later photons, and a later item could close its window first, so it
       was counted unassigned although not dropped.
     - high
     - The merge front is the latest time that has entered the merge tree.
       An older item is dropped, and before the front is set it is merged.
     - ``links`` (silent and waiting links, three rounds)
   * - R82
     - A head track that waited for the 2^18 rule held no sector, so a
       sector whose items reached its start passed them before its window
       existed, and the list came out empty with the late flag clear.
     - high
     - While the head waits for the 2^18 rule, every sector is held except
       the live sector whose front is the global front.
     - ``wrap`` (a track 2^18 ahead of the global front)
   * - R83
     - Windows written into an idle sector closed at once, before the
       global front that its front follows had reached them, so its links'
       hits were unassigned once it was live again (24 of 32 photons).
     - high
     - An idle sector closes its windows on the closing global front, the
       live sectors' earliest closing front. Only while there is none does it
       close them as they are written. A sector with no live link still never stops the chip
       (R15).
     - ``sectors`` (windows written into an idle sector)
   * - R84
     - With the table full, the sectors that closed the head's awaited
       entry last were held by no rule while their close report went to the
       window control and the window came back, so their items at or after
       the head's start were matched without it.
     - high
     - While a head waits, a sector passes an item at or after its start
       only once that item has become its closing front and the window
       control has answered everything the sector passed, wrote and closed
       before. An item held at the gate closes the windows that end before
       it.
     - ``wrap`` (the last closer of the awaited entry)
   * - R85
     - During ``ahb_resetn`` the configuration bundle loaded at every
       ``ahb_clk`` edge, while the core could take it for a request that
       the reset had cut short, at an edge close to the one where it
       changed.
     - medium
     - The bundle loads only once the AHB side has been out of reset for two
       edges and no handshake is in flight, so it is stable from launch
       until the acknowledge.
     - ``make config-transfer``, a unit bench of ``tas_config_transfer``,
       since zero-delay simulation shows nothing at the ports
   * - R86
     - The third hold rule read the registered slot state, one cycle after
       the second rule had let go on the same close reports. A sector held at
       the head's start by the second rule passed one item, and the sector
       that closed the oldest list last ended its settling count a cycle
       before the third rule reached its gate. The hit missed the head's
       window with the late flag clear.
     - high
     - The third rule takes the close reports of the cycle in which they
       arrive, as the second does.
     - ``wrap`` (the head waits for a slot, and the oldest list closes last
       in three sectors)
   * - R87
     - While the head waited for a slot and the oldest list was open in a
       sector and ended after the head's start, no rule could hold that
       sector, and it passed the head's hits into the oldest list. The same
       held with 12 open windows. The head's list lost them with the late
       flag clear.
     - high
     - A sector that passed a hit at or after a window's start before the
       window was in its table marks the window late, and its close report
       sets the list's late flag. ``TRACKS_LATE`` counts the lists with the
       flag as they are taken for output.
     - ``wrap`` (the oldest list ends after the head's start)
   * - R88
     - While no sector was live, an idle sector kept its merge front at the
       last item's time. Once the times had moved on by 2^19 LSB or more,
       every item of a link that came back compared as older and was
       dropped.
     - high
     - An idle sector with no valid closing global front has no merge front
       once none of its windows is open, so the next item is merged as after
       reset. An open window keeps it, since its hits are still to come.
     - ``links`` (every link disabled until no sector is live, then back 200,000, 600,000 and 900,000 LSB later)
   * - R89
     - While no sector was live, a sector kept its last passed hit, since
       only its own front could make it forget. Windows 2^19 LSB or more
       past the hit compared as starting at or before it, and their lists
       were late.
     - high
     - Such a sector forgets the hit once no track waits to be opened. Every
       window that can lack the hit is written by then, since a later track
       leads its hits and starts after it.
     - ``sectors`` (six tracks 150,000 LSB apart while every link is disabled)
   * - R90
     - While no sector was live and a window stayed open, an idle sector kept
       its merge front. Once the times had moved on by 2^19 LSB or more past
       the front, while the open window and the new items still spanned less
       than 2^19 LSB, every item of a link that came back compared as older
       and was dropped, and the open window never closed.
     - high
     - The front stays, so that an item older than a photon already in an
       open window is still dropped. The sector compares it with the help of
       an anchor, the end of an open window: an item is older than a front
       before the anchor only if it is also older than the anchor.
     - ``links`` (a window opened 234,211 or 17,801 LSB ahead of the links and kept open through pauses of 568,163 and 525,291 LSB, then a link of each sector rejoining; a window of 323,788 LSB ending 2^19 - 500 LSB past the front, and items just past its end, once with the window alone in table entry 8)
   * - R91
     - While no sector was live and a head track waited, a sector kept its
       last passed hit. Once the times had moved on by 2^19 LSB or more past
       the hit, a later track that waited behind the head compared as
       starting at or before it, and its list was late.
     - medium
     - Such a sector also forgets the hit when the waiting head starts after
       it, since that head is not late either way and later tracks start
       after it. A hit is kept only while the waiting head starts at or before
       it, and later starts then lie less than 2^19 LSB past it.
     - ``wrap`` (a waiting head that starts after the last hit, and a track sent behind it 2^19 + 93 LSB after that hit)
