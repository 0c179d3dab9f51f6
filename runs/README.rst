Runs
====

One row per run that decided something. Slack is at the slow corner (1.08 V,
125 C) with 5% derates and 225 ps setup uncertainty. Up to global placement
the clocks are ideal, so hold is not yet measured. Overflow is from a global
route of the placed layout. DRC is the router's own count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow (gcell edges)
     - DRC
     - cell area (um2)
     - record
   * - r01
     - sector
     - global placement, four window depths
     - +0.098 to +0.840
     - 0
     - not run
     - not routed
     - not run
     - 9,806 to 18,162 cells
     - ``r01_window_depth.rst``
   * - r02
     - top
     - global route of the placed top, three strip settings
     - -2.968 to +0.209
     - 
     - not run
     - 28 to 2,646
     - not run
     - 
     - ``r02_west_strip.rst``
   * - r03
     - sector
     - global placement, scan stitched
     - +0.493
     - 0
     - not run
     - not routed
     - not run
     - 286,407
     - ``r03_first_placement.rst``
   * - r03
     - top
     - global placement and global route, scan stitched
     - +0.209
     - 0
     - not run
     - 28 (31 tracks)
     - not run
     - 586,058
     - ``r03_first_placement.rst``
   * - r04
     - sector
     - routed, GDS, whole sign-off
     - +0.667
     - 0
     - +0.063
     - 31 (77 tracks)
     - 0
     - 302,810
     - ``r04_sector_routed.rst``
   * - r05
     - top
     - routed, GDS, sign-off timing
     - -1.164
     - 
     - +0.065
     - 163 (132 tracks)
     - 0
     - 619,844
     - ``r05_top_routed.rst``
   * - r06
     - top
     - routed, GDS, sign-off slack and electrical
     - +0.373
     - 0
     - +0.033
     - 
     - 0
     - 648,323
     - ``r06_top_closure.rst``
   * - r07
     - top
     - diodes at sector inputs, ECO, sign-off slack, electrical, antenna, routing
     - +0.440
     - 0
     - +0.026
     - 
     - 0
     - 659,010
     - ``r07_top_diodes_eco.rst``
   * - r08
     - top
     - sector clock trim in the ECO, whole sign-off (``SIGNOFF PASS``)
     - +0.437
     - 0
     - +0.021
     - 
     - 0
     - 658,999
     - ``r08_top_signoff.rst``
   * - r09
     - both
     - closure rebuild from synthesis to filled GDS from a clean checkout, whole sign-off and own checks
     - +0.851 (sector), +0.436 (top)
     - 0
     - +0.064 (sector), +0.033 (top)
     - 
     - 0
     - 307,379 (sector), 633,962 (top)
     - ``r09_closure_rebuild.rst``
   * - r10
     - both
     - release 1.0: ``make signoff`` from a clean checkout of ``5a06414`` (the layouts of r09 again), then the release bars of both levels
     - +0.851 (sector), +0.436 (top)
     - 0
     - +0.064 (sector), +0.033 (top)
     - 
     - 0
     - 307,379 (sector), 633,962 (top)
     - ``r10_release.rst``
   * - r11
     - both
     - function checks of the bench's new idle-sector and silent-link cases, gate-level simulation on the release build
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r11_sector_mutants.rst``
   * - r12
     - top
     - release 1.1: metal-only change with 18 spares, whole sign-off and own checks
     - +0.436
     - 0
     - +0.033
     - 
     - 0
     - 633,962
     - ``r12_release_1_1.rst``
   * - r13
     - both
     - release 1.2: base-layer revision from RTL to filled GDS with sign-off's extraction at every stage and a 0.3 ns SRAM lead, ``make signoff`` from a clean checkout, whole sign-off, own checks and release bars
     - +0.833 (sector), +0.673 (top)
     - 0
     - +0.038 (sector), +0.083 (top)
     - 
     - 0
     - 314,171 (sector), 648,615 (top)
     - ``r13_release_1_2.rst``
   * - r14
     - both
     - first pass at 6.66 ns: global placement with 1.2's flow, path classes, then both levels routed after the counter, margin and lead fixes
     - -1.728 (top, placement); +0.483 (sector), +0.433 (top), routed
     - 
     - not run at placement
     - 
     - not run
     - 294,640 (sector, placement)
     - ``r14_first_pass_150.rst``
   * - r15
     - both
     - release 1.3: both levels closed at 6.66 ns, ``make signoff`` from a clean checkout signing one layout off at 6.66 and 7.52 ns, own checks at both periods and release bars of four configurations
     - +0.494 (sector), +0.466 (top) at 6.66 ns
     - 0
     - +0.049 (sector), +0.074 (top)
     - 
     - 0
     - 319,458 (sector), 645,930 (top)
     - ``r15_release_1_3.rst``
   * - r16
     - top
     - reset-net trace of release 1.3 on a coupled extraction, and release 1.4's change plan
     - +0.466 (top, 1.3)
     - 0
     - +0.074 (top)
     - 
     - 0
     - 645,930 (top)
     - ``r16_reset_trace_and_plan.rst``
   * - r17
     - top
     - release 1.4: metal-only change of 1.3's top (``ID``, one reset net at triple spacing), ``make signoff`` from a clean checkout building 1.3 and 1.4, sign-off of six configurations, own checks at both periods
     - +0.466 (top) at 6.66 ns
     - 0
     - +0.074 (top)
     - 
     - 0
     - 645,930 (top)
     - ``r17_release_1_4.rst``
   * - r18
     - both
     - release 1.4 again: one uninterrupted ``make signoff`` from a clean checkout building 1.3 and 1.4 (layouts equal to r17's), and ``make release`` with the bars of all six configurations
     - +0.466 (top) at 6.66 ns
     - 0
     - +0.074 (top)
     - 
     - 0
     - 645,930 (top)
     - ``r18_release_1_4_clean.rst``
   * - r19
     - both
     - power study of release 1.4 by register group and clock-tree level, and release 1.5's plan
     - +0.494 (sector), +0.466 (top) at 6.66 ns
     - 0
     - +0.049 (sector), +0.074 (top)
     - 
     - 0
     - 645,930 (top)
     - ``r19_power_study.rst``
   * - r20
     - both
     - release 1.5: idle registers behind new clock gates, reset nets under spacing rules; ``make signoff`` from a clean checkout, continued after a mended bad-case builder, and ``make release``; 73.60 mW on the workload
     - +0.322 (sector), +0.313 (top) at 6.66 ns
     - 0
     - +0.087 (sector), +0.085 (top)
     - 
     - 0
     - 656,961 (top)
     - ``r20_release_1_5.rst``
   * - r21
     - both
     - release 1.5's final run: one uninterrupted ``make signoff`` from a clean checkout of ``0f8cf4b`` and ``make release``; layouts equal to r20's byte for byte
     - +0.322 (sector), +0.313 (top) at 6.66 ns
     - 0
     - +0.087 (sector), +0.085 (top)
     - 
     - 0
     - 656,961 (top)
     - ``r21_release_1_5_final.rst``
   * - r22
     - both
     - release 1.5's bench regression with no mask change: ``make signoff`` from a clean checkout of ``54007a5``, ``make release`` and ``make power-idle``; sector mutants 30 of 30 and 20 of 20, the timeout boundary to the cycle, idle power with silent links; layouts equal to r21's
     - +0.322 (sector), +0.313 (top) at 6.66 ns
     - 0
     - +0.087 (sector), +0.085 (top)
     - 
     - 0
     - 656,961 (top)
     - ``r22_regression_1_5.rst``
   * - r23
     - both
     - release 1.6, area recovery: the sector at 65% utilization at the floorplan with its SRAMs in the corners (die 744,753 um2), the top's L derived from it (6,837,488 um2); ``make signoff`` from a clean checkout, ``make release``, ``make power-idle`` and ``make antenna-strict``; 72.55 mW on the workload
     - +0.293 (sector), +0.470 (top) at 6.66 ns
     - 0
     - +0.075 (sector), +0.079 (top)
     - 0 (sector), 327 (top), all with free tracks
     - 0
     - 649,230 (top)
     - ``r23_release_1_6.rst``
   * - r24
     - both
     - release 1.7, five repairs of the function with every mask new, 1.6's outlines; ``make signoff`` from a clean checkout, ``make antenna-strict``, ``make power-idle`` and ``make release``; 74.42 mW on the workload
     - +0.417 (sector), +0.346 (top) at 6.66 ns
     - 0
     - +0.059 (sector), +0.084 (top)
     - 1 (sector), 1,034 (top, 1,127 tracks over)
     - 0
     - 326,937 (sector), 658,945 (top)
     - ``r24_release_1_7.rst``
   * - r25
     - both
     - release 1.8, two repairs of hits lost without the late flag with every mask new, 1.7's outlines; ``make signoff`` on one build from a clean checkout, restarted after three fixes and finished by hand after the top's ECO changed, ``make antenna-strict``, ``make power-idle`` and ``make release``; 78.99 mW on the workload
     - +0.581 (sector), +0.421 (top) at 6.66 ns
     - 0
     - +0.024 (sector), +0.039 (top)
     - 3 (sector), 1,037 (top, 896 tracks over)
     - 0
     - 334,521 (sector), 679,364 (top)
     - ``r25_release_1_8.rst``
   * - r26
     - both
     - release 1.9, two repairs of kept times after a pause with no live sector, every mask new, 1.8's outlines; ``make signoff`` on one build from a clean checkout, started again once the bench cases read the new ``ID``, ``make power-idle``, ``make antenna-strict`` and the release bars; 73.70 mW on the workload
     - +0.409 (sector), +0.420 (top) at 6.66 ns
     - 0
     - +0.049 (sector), +0.090 (top)
     - 2 (sector), 322 (top, 212 tracks over)
     - 0
     - 325,806 (sector), 667,041 (top)
     - ``r26_release_1_9.rst``
   * - r27
     - both
     - release 1.10, two repairs of compares after a long pause with a window open or a track waiting, every mask new, 1.9's outlines; three layouts (the merge front's update at +0.153 ns, then the sector's global Metal2 density at 34.241%), the last ``make signoff`` on one build finished by hand after a reset-noise bar was added, ``make power-idle``, ``make antenna-strict`` and the release bars; 77.53 mW on the workload
     - +0.354 (sector), +0.330 (top) at 6.66 ns
     - 0
     - +0.091 (sector), +0.083 (top)
     - 2 (sector), 357 (top, 236 tracks over)
     - 0
     - 344,747 (sector), 675,640 (top)
     - ``r27_release_1_10.rst``
   * - r28
     - both
     - release 1.10's GDS made again with the top's fill clear of the sectors' own fill (the first broke the kit's fill rules on Metal5, TopMetal1 and TopMetal2 with 15,203 and 191,312 markers); ``make signoff`` on one build with the new fill-rules check, ``make deck-windows``, ``make power-idle``, ``make antenna-strict`` and the release bars; every recorded figure equal to r27's
     - +0.354 (sector), +0.330 (top) at 6.66 ns
     - 0
     - +0.091 (sector), +0.083 (top)
     - 2 (sector), 357 (top, 236 tracks over)
     - 0
     - 344,747 (sector), 675,640 (top)
     - ``r28_fill_1_10.rst``
