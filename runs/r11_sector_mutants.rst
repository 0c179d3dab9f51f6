r11: survivors of the sector's mutant draw
==========================================

The release run r10 showed five survivors in the sector's mutant draw, which
is simulated through the top's bench with all four sectors mutated: 26 of 30
caught over all modules and 19 of 20 in control logic. Both bars were met,
but each survivor needs a better test. All five sit in idle sectors and
silent links, in situations that no run reached.

Two cases were added to the bench's generator, inside existing runs
(document "Verification", section Mutants of the sector):

* ``sectors``: sector 1 idle while windows are written, once with a window
  opened before it fell idle, and once with a window written into every table
  entry, then markers behind the global front and traffic into those windows.
* ``links``: link 3 of every sector silent, then disabled as it starts to
  send again, 0 to 15 cycles after the disabling write.

Mutant 7 also showed that the reference model kept an idle sector's merge
front at its last item, where the Interface has it follow the global front.
The model was corrected, with a pytest case that fails on the old model. A
full regeneration gave the same files for every other run.

Function checks of commit ``225e670``
(``signoff run --only lock,design,bench,coverage,mutants``, seven threads):

.. code-block:: text

   tas_sector  PASS  bench        15 of 15 items passed
               PASS  coverage     3 of 3 items passed       (100% lines, 97.33% branches)
               PASS  mutants      2 of 2 items passed
                       note: survivor 109 (control): rtl/tas_skid.sv:91: g_link[7].u_skid.empty_cycles[1] stuck at 0 ...
   tas_top     PASS  bench        16 of 16 items passed
               PASS  mutants      2 of 2 items passed
                       note: survivor 9 (all): rtl/tas_event_counter.sv:17: ... u_gate.enable stuck at 1

.. list-table::
   :header-rows: 1

   * - draw
     - r10 (release 1.0)
     - r11
   * - sector, all modules
     - 26 of 30 (7, 13, 17, 25 survive)
     - 30 of 30
   * - sector, control logic
     - 19 of 20 (109 survives)
     - 19 of 20 (109 survives)
   * - top, all modules
     - 29 of 30 (9 survives)
     - 29 of 30 (9 survives)
   * - top, control logic
     - 20 of 20
     - 20 of 20

The gate-level simulation of the new bench ran on the netlists of the release
build (``signoff run --only gatesim``): 24 of 24 items passed at each level,
on the synthesized and the final netlists. The twelve runs take 8.5 s in all
at RTL. No layout was rebuilt, since no design input changed.

Mutant 109 stays a survivor: it can change only the cycle in which a timeout
written after 65,535 idle cycles takes effect, and the Interface leaves that
cycle open. A trial case for it, not kept, passed on both the design and the
mutant.
