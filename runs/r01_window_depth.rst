r01: window-table depth
=======================

The specification sets ``OPEN_WINDOWS`` at the first synthesis, within 4 to
16, to bring the sector nearest 15,000 placed cells. We carried the sector
through synthesis, floorplan at 52% and global placement with scan at four
depths, on the sector RTL as it stood before its first commit, each from a copy of the
package.

.. list-table::
   :header-rows: 1

   * - windows
     - synthesized cells
     - placed cells
     - core (um)
     - setup WNS (ns)
   * - 4
     - 7,304
     - 9,806
     - 1,083 x 650
     - +0.648
   * - 8
     - 9,628
     - 12,607
     - 1,206 x 650
     - +0.840
   * - 12
     - 12,098
     - 15,456
     - 1,343 x 650
     - +0.098
   * - 16
     - 14,367
     - 18,162
     - 1,465 x 650
     - +0.713

We set ``OPEN_WINDOWS`` to 12. The worst path at 12 was the merge root into
the matcher's first compare, which the later sector RTL split further (r03:
+0.493 ns on the same depth). The planned core of about 1,400 x 650 um is met
within 4%.

Not checked: hold, the clock tree and routing, at any depth.
