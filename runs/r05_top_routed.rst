r05: top to GDS, first timing at sign-off
=========================================

The top was built on the routed sector's views: clock tree from the south pin
up the central channel, each sector pin delayed to meet one target, SRAM pins
early, repair, routing and GDS with the sector GDS merged in.

.. list-table::
   :header-rows: 1

   * - figure
     - after the clock tree
     - routed
   * - cells
     - 31,854
     - 32,448
   * - setup WNS (flow, slow)
     - -1.220 ns, 18 endpoints
     - -1.207 ns, 18 endpoints
   * - hold WNS (flow, slow / fast)
     - +0.190 / +0.100 ns
     - +0.165 / +0.077 ns
   * - hold cells, share of cell area
     - 0.4%
     - 0.7%
   * - ``core_clk`` at the top registers (slow)
     - 2.250 to 2.403 ns
     - 2.099 to 2.307 ns
   * - ``core_clk`` at the top SRAM pins (slow)
     - 1.715 to 1.815 ns
     - 1.580 to 1.677 ns
   * - ``core_clk`` at the sector pins (slow)
     - 
     - 1.108, 1.043, 1.001, 0.948 ns
   * - router violations
     - 
     - 0

Sign-off's timing check on this layout failed at the slow corner on two kinds
of path::

    Startpoint: ahb_resetn (input port clocked by ahb_clk)
    Endpoint: ahb_rdata[8] (output port clocked by ahb_clk)
                                       -1.1638   slack (VIOLATED)

    Startpoint: u_core_reset.synced$_DFF_PN0_
    Endpoint: u_broadcast.gen_sector[3].start[5]$_DFF_PP0_
              (recovery check against rising-edge clock core_clk)

The first came from an RTL change that reset the register port's
address-phase flag from the pin. That change was itself a response to a
reset-time miss which turned out to be a drive race in the testbench, so it
was taken back (the flag has no reset, and the idle master loads it with zeros
during reset). The second is the core reset's fan-out, which timing repair had
built as chains of single-strength buffers across the die.

With the sector's stated latencies the flat skew estimate is 0.89 ns (the
earliest top SRAM pin at 1.58 ns against the latest sector register at 1.108
+ 1.360 ns), over the 0.8 ns limit. The sector pins drifted 0.16 ns apart
during global routing and its repairs. One pin exceeds the 0.75 ns slew limit
(0.79 ns).

Open: a rebuild with the register-port change, a balanced reset tree, the
sector pins balanced after routing, and the top's whole sign-off run.
