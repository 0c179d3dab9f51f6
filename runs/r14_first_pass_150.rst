r14: first pass at 6.66 ns
==========================

The first pass of release 1.3 takes release 1.2's RTL and flow to global
placement on both levels with ``core_clk`` at 6.66 ns, to find the paths
that the faster grade breaks before any layout setting changes. Slacks are at
the slow corner with ideal clocks, estimated wires (the kit's cut
resistances, 1.12 times the capacitance), 5% derates, 225 ps of setup
uncertainty, scan flops and clock gates in place. The classes come from
``make paths-place`` (``scripts/paths/classes.py``), over every endpoint
within 1 ns of failing. The sector was placed at the width that synthesis
asked for at 6.66 ns (1,352.16 um), and the top on release 1.2's sector views.

Path classes at placement
-------------------------

.. list-table::
   :header-rows: 1

   * - level and class
     - endpoints within 1 ns
     - failing
     - worst slack (ns)
     - worst path
   * - top, counter events
     - 424
     - 69
     - -1.728
     - ``u_counter_bank.link_hit[25]`` to ``g_link[25].u_hits.count[31]``
   * - top, scan out of the track buffer
     - 1
     - 1
     - -0.060
     - ``u_track_buffer.gen_bank[3].track[60]`` to ``scan_out[18]``
   * - top, photon output
     - 221
     - 5
     - -0.056
     - ``pho_ready`` to ``u_output_buffer.gen_queue[1].beat[14]``
   * - top, track-buffer reads
     - 256
     - 4
     - -0.049
     - ``gen_bank[0].u_memory.u_high.u_macro/B_DOUT[6]`` to ``gen_bank[0].track[38]``
   * - top, list assembly and output-buffer reads
     - 117
     - 0
     - +0.170
     - ``u_list_assembly.fetch_pointer[3]`` to ``next_list_beats[6]``
   * - top, counters (count to count)
     - 21
     - 0
     - +0.208
     - ``g_sector[3].u_unassigned.count[0]`` to ``count[31]``
   * - top, window control and broadcast
     - 166
     - 0
     - +0.245
     - ``u_track_buffer.head_bank[1]`` to ``u_broadcast.gen_sector[2].next[16]``
   * - top, core reset
     - 80
     - 0
     - +0.535
     - ``u_core_reset.synced`` to ``u_track_buffer.gen_bank[2].track[29]``
   * - sector, merge into matcher
     - 215
     - 0
     - +0.284
     - ``u_merge_tree.g_node[1].u_node.data_q[1]`` to ``u_matcher.m1_distance[7][6]``
   * - sector, store reads
     - 64
     - 0
     - +0.429
     - ``g_sram[0].u_sram.u_macro/B_DOUT[1]`` to ``u_photon_store.rd_data[1]``
   * - sector, matcher
     - 47
     - 0
     - +0.507
     - ``u_matcher.m1_distance[7][4]`` to ``m2_candidate[1][2]``

Release 1.2 measured the cost of the metal fill per level, not per class
(run r13, router's extraction): 0.22 ns on the sector's register paths,
0.11 ns on the top's and 0.14 ns on the top's output paths, 0.12 ns flat. We
set each level's setup repair margin to cover its level's cost: 0.25 ns in
the sector and 0.20 ns at the top (``setup_margin``), in place of 0.05 ns.

Causes and fixes
----------------

Counter events. The worst path starts at the link event register beside the
hit links, crosses the sector column on 3.8 ns of wire and repair buffers,
and then enters the carry chain of the 32-bit counter as its carry-in::

   0.287    0.287 ^ u_registers.u_counter_bank.link_hit[25]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   ...
   0.119    3.831 ^ rebuffer10733/X (sg13g2_buf_8)
   0.206    4.037 ^ _23196_/X (sg13g2_and2_2)
   ...
   0.079    7.798 v u_registers.u_counter_bank.g_link[25].u_hits.count[31]$_DFF_PP0_/D
  -1.728   slack (VIOLATED)

Placement cannot shorten the wire, since the register's source and sink lie
on opposite sides of the sectors. The counter's clock gate opens only for a
step or a clear, so a one-bit step is 1 whenever the counter is clocked
without a clear. The counter now adds a constant 1 (commit ``e2f643e``), and
the event register drives only the gate's enable. The top's placement then
read -0.006 ns (1 endpoint, ``pho_ready`` into the output queue), and the
counter classes +0.173 and +0.355 ns.

Track-buffer reads. They fail by 0.049 ns with ideal clocks. They are bound
by the macro's clock to output and land in flops beside the pins, so the
SRAM lead is their lever. It is derived again in document "Clock trees",
section SRAM lead at 6.66 ns: 0.40 ns at the top, within the skew aim.

Sector width. Synthesis at 6.66 ns gave the sector 0.5% more cell area, and
the floorplan widened the core by 6.24 um, which moved every sector and the
top's outline. The sector's core width is now fixed at release 1.2's
1,345.92 um (``core_width``), at 52.2% starting utilization.

Routed at 6.66 ns
-----------------

Both levels were then built to the routed database on the main build with
these changes, and ``make paths-final`` read the flow's extraction (equal to
sign-off's) at the slow corner:

.. list-table::
   :header-rows: 1

   * - level
     - worst class
     - worst slack (ns)
     - track-buffer or store reads
   * - sector
     - input ports (``scan_in[2]`` to a scan input)
     - +0.483
     - +0.676
   * - top (before its ECO)
     - reset into the sectors
     - +0.433
     - +0.598

No class fails once routed, and the reads keep more than the fill's cost of
any level. The detailed figures of the release are in run r15.

What failed or was not run
--------------------------

* The first sector was built at 1,352.16 um; its top run was stopped at the
  clock tree, where the reset into the link event registers read -0.100 ns
  on placement estimates (the stage's report gave -2.392 ns as its worst,
  on a path that was not traced), and both levels were built again at the
  fixed width. The clock-tree stage of the final top reads -1.7 ns on the
  same estimates and recovers by global route (+0.17 ns).
* No class was measured with the fill in this run.
