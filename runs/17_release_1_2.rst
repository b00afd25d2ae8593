=========================
17: Release 1.2
=========================

From a clean checkout of commit 729bfef in a folder beside the locked
limits, with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` built revision A, revision B's timing ECO and revision B1's
metal-only ECO to GDS, wrote the hand-off views of all three, ran the three
sign-off configurations and every project check. It took 37 minutes 57
seconds on 15 cores and exited 0. The routed DEFs of A, B and B1 are byte
for byte those of the working build (run record 15 and the last B1 build).
``signoff run --release`` then applied the release bars to each
configuration.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS lmd: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS lmd_b: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS lmd_b1: 31 passed; not applicable: levels, faults, record
   with --release:
   SIGNOFF PASS lmd: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS lmd_b: 32 passed; not applicable: levels, faults
   SIGNOFF PASS lmd_b1: 32 passed; not applicable: levels, faults

Revision B1's frozen check against revision B's layout:

.. code-block:: text

   ports | pass | 0 changes
   clock_tree | pass | 0 changes
   placement | pass | 0 changes
   base_layers | pass | 0 changes
   pins, pin_order, outline | pass | 0 changes
   layer/Metal4, Via3, Metal5, Via4, TopMetal1, TopVia1, TopMetal2, TopVia2 | pass | 0 changes

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off)
     - Revision A
     - Revision B
     - Revision B1
   * - Setup slack, slow corner
     - +0.583 ns
     - +0.585 ns
     - +0.585 ns
   * - Hold slack (over 40 or 60 ps)
     - +0.068 ns
     - +0.047 ns
     - +0.042 ns
   * - Worst slew, slow corner (project slew check)
     - 0.614 ns
     - 0.606 ns
     - 0.749 ns
   * - Static drop, worst rail
     - 0.082%
     - 0.082%
     - 0.082%
   * - Power, bench workload
     - 53.34 mW
     - 53.35 mW
     - 53.35 mW
   * - Cell area
     - 673,050 um2
     - 673,598 um2
     - 673,598 um2
   * - ECO
     -
     - 72 added, 8 resized or moved
     - 80 spares used; 0 added, resized or moved

The ECO record of B1 (``scripts/eco_b1_record.py``) counts every one of
B's 157,766 cells (120,134 of them fill) in B1 with the same master, place
and orientation. Sign-off's frozen figures give 80 cells removed: the tie
cells of the 80 used spares, which stay placed with no net on their
outputs, and the record holds that figure to exactly those cells. The
patch changed the wires of 180 nets, on Metal1 (180 nets), Via1 (159),
Metal2 (159), Via2 (126) and Metal3 (126). Routing took three passes; two
held nets (``_0816_``, ``u_row_setup._1179_``) moved on Metal1 to Metal3
for a spare's pin, and six spares whose pins higher wires cover were left
out.

Every project check passed: floorplan and stack traffic on the placed
layout, on A, B and B1, scan shift through every chain of A, B and B1,
four-state reset on the RTL and the three netlists, slew against sign-off's
parasitics (0.614, 0.606 and 0.749 ns), hold share (1.30% and 1.37%), the
ECO records of B and B1, clock skew and the banks' read-clock budget for
the three revisions (0.025 to 0.373 ns ahead at the slow corner), and
revision B's equivalence with A.

CI (``.ci/run`` from a fresh clone of 729bfef, empty HOME) exited 0 in
4 minutes 33 seconds, run beside the release bars' runs.
