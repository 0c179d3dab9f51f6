r22: release 1.5, a regression of the bench with no mask change
===============================================================

Release 1.5 (run r21, built by ``0f8cf4b``) left three mutants of the
sector's draw alive, resolved the ``LINK_TIMEOUT`` compare only to a span of
2,821 to 4,501 cycles, and measured idle power at 6.66 ns with live links
only. This job changed the bench's cases, the case generator, the model, the
idle power configurations and the documents. No RTL, constraint, flow,
floorplan or layout file changed: ``git diff 0f8cf4b 54007a5`` touches
``rtl/``, ``constraints/``, ``flow/``, ``designs/``, ``design.json``,
``signoff/tas_*.toml``, ``signoff/common/``, ``signoff/pending/``,
``tools/`` and the ``Makefile`` nowhere, and ``scripts/`` only in
``scripts/power.mk`` (the idle power target). The limits are unchanged.

The run
-------

* ``git clone`` of ``54007a5`` into an empty folder, ``build/`` a link to an
  empty folder.
* ``make signoff THREADS=8 SIGNOFF_RECORD=--record``: exit 0 in 55 min 20 s
  (3,320 s), with no stop and no edit. CI ran on the same machine during its
  first minutes.
* ``make release THREADS=8`` on that build: 33 min 18 s (1,998 s); it exits
  2, since the tops' bars fail on the density rows below.
* ``make power-idle`` on that build: exit 0 in 6 min 43 s (403 s).

Every DEF of both levels (floorplan, placement, tree, global route, final,
and the top's ECO) equals run r21's byte for byte. The GDS files differ from
run r21's only in the dates that the BGNLIB and BGNSTR records carry: ``cmp``
finds 1,984 (sector) and 2,072 (top) differing bytes, and a comparison of the
files record by record with those dates set to zero finds them equal. The
same comparison reports a difference between the sector's and the top's GDS,
as it must. Layout figures of runs r20 and r21 (slack by path, clock tree,
power split, reset noise) are therefore this build's as well, and the own
checks of ``make signoff`` print the same figures as in run r21.
``runs/signoff.csv`` gains the two new figures of each configuration
(``bench_silent_from_ns`` and ``bench_silent_to_ns``); the others are
unchanged. Excerpts are in ``runs/r22_function_excerpt.txt``.

Sign-off
--------

::

   SIGNOFF PASS tas_sector_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS tas_sector: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN tas_top (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN tas_top_150 (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The tops' ``drc`` is open on AFil.g2 and M1Fil.h to M5Fil.h alone, the six
rows in ``signoff/pending`` with their ``tool:`` reason, on the same windows
as in run r21; ``make density-windows`` holds all 26 flagged windows to their
limits inside the L. Release bars: the sectors pass (31 each, record 19 of
19), the tops fail on the same six rows alone (30 passed each, record 20 of
20, goals 4 of 4 at 150 MHz and 3 of 3 at 133 MHz, ``power_mw`` 73.604 mW
against at most 80.4).

New stimulus
------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - what it shows
     - catches
   * - ``links``
     - every link idles 2,300 cycles under the default timeout of 4096 and
       ``LINK_SILENT`` reads 0
     - mutant 1 (``LINK_SILENT`` 0x8080_8080)
   * - ``links``
     - the timeout boundary: link number 7 of every sector sends its next
       item after 4,095 and after 4,096 idle cycles under the default, link
       number 2 after 1,499 and 1,500 under a written 1500; live, then silent,
       with no item dropped
     - a compare one cycle early or late (copies below)
   * - ``links``
     - each link number in turn enabled again with an empty skid buffer,
       dropping a marker older than the merge front while it waits, going
       live on one equal to it and holding the merge for its next hit
     - mutants 18 and 97 (a list header with one photon too few)
   * - ``links``
     - every link enabled and silent for 1,500 cycles between two marks,
       with nothing moving on the ports
     - the silent idle power window
   * - ``overflow``
     - two rotations of the list slots: slot 3's window open across slot 1's
       write with photons before and after it, and slot 3 taken again after
       slot 1's release retired; relies on the RTL's round-robin slot order,
       which the generator checks against the model's release count
     - mutant 3 (a list header with 12 photons for 28)

Mutants
-------

The draws are run r20's and r21's (the same change at every number).

.. list-table::
   :header-rows: 1

   * - configuration
     - run r21, all and control
     - run r22, all and control
   * - ``tas_sector_150``, ``tas_sector``
     - 27 of 30 and 19 of 20 (1, 3, 18 and 97 survive)
     - 30 of 30 and 20 of 20
   * - ``tas_top_150``, ``tas_top``
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20

No mutant of either level survives. Each new check was seen to fail on the
mutant it is meant for: the ``mutants/runs/NUMBER.log.cmd`` of the sign-off
command's mutant check, repeated for 1, 3, 18 and 97 at both grades, ends
with these lines (the same at 7.52 ns but for the times):

::

   1  test=links:    BENCH FAIL register 014: read 80808080, expected 00000000 at 46874000 ns (core cycle 7038)
   3  test=overflow: BENCH FAIL photon output: got last 0 data 05139a0c00074360, expected last 0 data 05139a1c00074360
   18 test=links:    BENCH FAIL photon output: got last 1 data 0354b400000e3cba, expected last 0 data 0354b404000e3cba
   97 test=links:    BENCH FAIL photon output: got last 1 data 03568400000e448a, expected last 0 data 03568404000e448a

These repeats ran on the function checks of commit ``6703977``, whose cases
are this run's. Coverage is as in run r20: sector 100% of lines and 98.6% of
branches, top 99.8% and 99.5%.

``LINK_TIMEOUT``
----------------

The Interface states the boundary (section Timeout): N - 1 idle cycles after
the port transfer of a link's last item keep it live under a timeout of N,
and N idle cycles make it silent, when the other links of its sector hold
later items and the time gate holds nothing. The model's reference timing
takes that latency (pytest ``test_timeout_boundary_from_the_last_transfer``,
which fails on a model that times out one cycle later). Copies of the
repository in which the skid buffer's compare acts one cycle early or one
cycle late fail the ``links`` run at 6.66 and 7.52 ns, at the default pair
and, in copies generated without it, at the written pair:

.. list-table::
   :header-rows: 1

   * - copy
     - default 4096
     - written 1500 alone
   * - one cycle early
     - ``read 80808080, expected 00000000``
     - ``read 04040404, expected 00000000``
   * - one cycle late
     - ``read 00000000, expected 80808080``
     - ``read 00000000, expected 04040404``

The span of 2,821 to 4,501 cycles is closed. The core's own reset value of
its copy never acts, since the copy is loaded from the register port on the
edge that raises ``cfg_valid``, before any link counts, and it stays listed
as visible at no port.

Idle power
----------

Sign-off's power check alone, typical corner, on this build's layouts
(``make power-idle``). Reported only.

.. list-table::
   :header-rows: 1

   * - links
     - period
     - window
     - sector
     - chip
   * - live
     - 6.66 ns
     - workload, 28,960 to 29,900 ns (141 cycles)
     - 3.851 mW
     - 25.74 mW
   * - live
     - 7.52 ns
     - workload, 32,650 to 33,680 ns (137 cycles)
     - 3.416 mW
     - 22.89 mW
   * - silent
     - 6.66 ns
     - ``links``, 279,914 to 289,900 ns (1,500 cycles)
     - 3.237 mW
     - 23.28 mW
   * - silent
     - 7.52 ns
     - ``links``, 314,294 to 325,567 ns (1,500 cycles)
     - 2.868 mW
     - 20.68 mW

Silent links save 0.61 mW a sector at 6.66 ns (16%), since their silence
counts stop and their count gates close. Release 1.5's record gives 3.87 and
25.88 mW for the live window at 6.66 ns, measured in run r20's time on a
build of the same commit with equal DEFs that no longer exists. On run r21's
build and on this one the same window and configuration give 3.851 and
25.74 mW (0.5% less); the cause of the difference was not found.

Bench time
----------

Simulated time of the ``links`` run grew from 197 us to 340 us at 6.66 ns,
and of ``overflow`` from 16 us to 21 us; the other ten runs are unchanged.
Wall time of the 12 runs (the simulator's own figures):

.. list-table::
   :header-rows: 1

   * - measurement
     - 6.66 ns
     - 7.52 ns
   * - run r21's sign-off bench
     - 15.4 s
     - 14.5 s
   * - this run's sign-off bench, with CI alongside
     - 32.4 s
     - 31.7 s
   * - this run's bench binaries, one run after another on a quiet machine
     - 19.6 to 19.9 s
     - 16.6 to 19.0 s

Every measurement stays within the 40 s that the sign-off command allows;
the loaded one shows how much a shared machine adds.

Not run
-------

* ``make antenna-strict``: the GDS equal run r21's apart from dates, and run
  r21 found no marker on either.
* ``make power-study``: the layouts and the workload are unchanged, so run
  r20's split stands.
* The gate-level and mutant runs of the bench are part of the four sign-off
  runs above; no separate gate-level run was made.
