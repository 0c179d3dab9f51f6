Test
====

Kannur-TAS is full scan. After the floorplan every flop of a level is replaced
by its scan twin (``sg13g2_sdfrbpq_1`` or ``_2``), with ``SCE`` on
``scan_en``. After the first global placement
the flops of each clock are cut by height into one band per chain and chained
through each band in strips, west and then east. Clock gates pass the clock
while ``scan_en`` is 1, and ``test_mode`` bypasses every reset synchronizer, so
that the reset pins reach the flops directly in test. The SRAMs are in no
chain.

Scan chains
-----------

The sector has four ``core_clk`` chains. The top has four ``core_clk`` chains
and one ``ahb_clk`` chain of its own, and passes the sectors' chains straight
from its ports to the sector pins. Release 1.2 adds one ``core_clk`` flop to
the top, the full flag of ``TRACK_LEVEL`` in ``tas_counter_bank``. It is reset
by ``core_rst_n`` and is a scan flop of a top core chain like any other.

.. list-table:: Sector
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 3
     - ``scan_in[c]``, ``scan_out[c]``
     - ``core_clk``
     - 686, 687, 686, 687

.. list-table:: Top
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 4s to 4s+3
     - ``scan_in[4s+c]`` to ``u_sector<s>/scan_in[c]``, back to
       ``scan_out[4s+c]``
     - ``core_clk``
     - those of sector s
   * - 16 to 19
     - ``scan_in[n]``, ``scan_out[n]``
     - ``core_clk``
     - 1,380 each
   * - 20
     - ``scan_in[20]``, ``scan_out[20]``
     - ``ahb_clk``
     - 169

These are release 1.2's chains, as the shift check of run r13 counted them.
The chip holds 16,673 scan flops in 21 chains (4 x 2,746 in the sectors and
5,689 in the top). The top's core chains are twice as long as the sector
chains, so they set the shift time: 1,380 shifts, or 55.2 us at 25 MHz, for
each load.

Shift check
-----------

The shift check simulates the placed netlist of each level, with the scan
flops and chains as the layout flow left them, using the kit's cell models in
four states and without timing. ``scan_en`` and ``test_mode`` are 1, both
resets are held high, both clock ports carry the 40 ns tester clock, and every
functional input is X. A chain that depends on a functional input, a reset or
a clock gate in shift therefore fails as well.

Every chain is loaded at once with its own pattern of 98 bits: a walking one
in zeros, a random 64-bit word and a walking zero in ones. Each bit must leave
``scan_out`` exactly the chain's length of shifts after it entered, and every
later bit must be the zero that follows the pattern. An X, a short or long
chain, or two chains crossed all show as mismatches. The chain lengths, clocks
and port numbers are read from the lines that the stitcher prints into the
placement log. A chain or scan port without such a line stops the check.

At the top the sectors are black boxes. A stand-in with the sector's ports
lets the bench see each sector's ``scan_in`` pins and drive its ``scan_out``
pins. Chains 0 to 15 are checked as plain connections in both directions with
walking ones, walking zeros and random words, and chains 16 to 20 are shifted
as above.

Each chain gets a pass or fail line, and the run ends with a line
``N passed, N failed`` and a non-zero exit on any failure. The bad case makes
copies of both netlists: the last flop of sector chain 2 and of top chain 20
loses its scan input, and the scan inputs of ``u_sector1`` are connected in
reverse order. Exactly those chains must fail.

Reset check
-----------

The reset check simulates the RTL of ``tas_top`` with the kit's SRAM and clock
gate models in four states, with no register given a start value. Both clocks
run at their functional periods, ``core_clk`` at 7.52 ns and ``ahb_clk`` at
20 ns. ``ahb_ready`` is the port's own ``ahb_readyout``, as with a single
slave on the bus. The run has three segments:

#. Both resets are asserted at power-up for their minimum lengths (8
   ``core_clk`` and 4 ``ahb_clk`` cycles) and released.
#. The core reset alone is asserted in the middle of a burst of hits.
#. The register-port reset alone is asserted while the core keeps working.

Each segment sends a burst of six tracks, then twelve hits and a marker on
every link, so that lists leave with photons. The second segment sends two,
since its reset cuts the first. It also reads seven registers, core-domain
snapshots among them, and the last segment reads them before and after its
reset and at its end. About 2,900 ``core_clk`` cycles are simulated in all.

The core outputs are checked at every falling edge of ``core_clk`` from the
fourth rising edge after the first release, which covers the top's and the
sector's reset synchronizers. The register-port outputs are checked at every
falling edge of ``ahb_clk`` from the second rising edge after release. Both
checks go on through the later resets.

.. list-table::
   :header-rows: 1

   * - outputs
     - must be known
   * - ``hit_ready``, ``trk_ready``, ``pho_valid``, ``pho_last``
     - always
   * - ``pho_data``
     - while ``pho_valid`` is 1
   * - ``ahb_readyout``, ``ahb_resp``
     - always
   * - ``ahb_rdata``
     - at the end of a read with an OKAY response
   * - each sector's ``close_valid``, ``front_valid``, ``front_live``,
       ``rd_data_valid`` and ``evt_*``
     - always
   * - each sector's ``close_entry``, ``close_slot``, ``close_count``,
       ``close_overflow``
     - while ``close_valid`` is 1
   * - each sector's ``front_time``
     - while ``front_valid`` is 1

The run prints one pass or fail line per segment and exits non-zero on any X.
A segment with no photon beat also fails, since it would not have checked
``pho_data``. In the bad case ``u_sector2`` is kept out of the power-up reset,
and the check must find its outputs unknown.

Note that RTL simulation in four states is optimistic. An ``if`` on an X
takes the ``else`` branch, so an X can be lost inside the design, and a pass
is no proof.

Results
-------

These are the results on release 1.0's RTL and placement.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - result
   * - sector shift
     - ``scan-sector``
     - 4 passed, 0 failed (1 s)
   * - top shift
     - ``scan-top``
     - 21 passed, 0 failed (2 s)
   * - shift, bad case
     - ``scan-bad``
     - fails as it must: 3 passed, 1 failed and 16 passed, 5 failed
   * - reset
     - ``reset-x``
     - passes in all three segments
   * - reset, bad case
     - ``reset-x-bad``
     - fails as it must on the outputs of ``u_sector2``

The reset check used to fail on the register port, when the address-phase
flops of ``tas_ahb_slave`` had no reset. At power-up ``phase_valid`` was
unknown, and ``ahb_readyout`` was low during reset whenever it was 1. With
``ahb_ready`` fed from ``ahb_readyout``, the flop never loaded again and no
register could be read. In silicon a start at 1 would have served a transfer
that no master made, with a random address and direction.

``phase_valid`` is now reset asynchronously from the ``ahb_resetn`` pin, ahead
of its synchronizer, so that the port can also take an address phase in the
first cycle after the reset (Interface, section Resets). The pin is released
synchronously to ``ahb_clk``, and its recovery to this flop is timed from the
pin's input delay. ``phase_write``, ``phase_word`` and ``phase_word_access`` need no
reset, since ``phase_valid`` qualifies them. All three segments pass on the
RTL of release 1.0:

.. list-table::
   :header-rows: 1

   * - segment
     - core cycles
     - register-port cycles
     - photon beats
     - reads
   * - after the power-up reset
     - 857
     - 321
     - 178
     - 7
   * - after the core reset alone
     - 926
     - 348
     - 178
     - 7
   * - after the register-port reset alone
     - 1,101
     - 414
     - 178
     - 21

Not checked
-----------

* Capture. The shift check loads and unloads the chains but never pulses a
  capture cycle, and no test patterns or fault coverage are made.
* The whole chip in one shift. At the top the sectors are stand-ins, so a
  chain from a top port through a sector netlist is not simulated in one run.
* Timing in shift. Hold on the chains is left to static timing analysis of
  the shift mode.
* The routed netlists. Both levels are checked after placement, and the check
  must be repeated once they are routed.

Both checks ran on release 1.2 in run r13, with the results above: 4 and 21
chains shift, and the three resets leave every control output known.
