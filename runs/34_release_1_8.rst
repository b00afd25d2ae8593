=======================
34: Release 1.8
=======================

Release 1.8 carries ``eco/a.patch`` into every revision (run record 33)
and lays all seven out again. Its release commit is 7c8c54c. The run was
made from a clean clone of that commit beside the locked limits, with an
empty build folder, eight threads, and ``make signoff
SIGNOFF_FLAGS=--record``, which built the seven revisions to GDS and the
hand-off views, ran the seven sign-off configurations and every project
check. ``signoff run --release`` was run on each configuration in the same
clone, with its own output folder, each after the main run had recorded
that level.

Byte for byte
=============

The clone's synthesized netlists of A, B1, C, C1 and E and the final DEFs
of all seven revisions are equal (``cmp``) to those of the working build
from which the committed views and pictures were made, and so are the
views that the clone built to the committed LEF and slow Liberty.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - ``make signoff`` (``--record``)
     - ``signoff run --release``
   * - ``lmd`` (A)
     - SIGNOFF PASS, +0.600 / +0.080 ns, 53.84 mW
     - SIGNOFF PASS, 31 checks
   * - ``lmd_b`` (B)
     - SIGNOFF PASS, +0.600 / +0.060 ns, 53.84 mW
     - SIGNOFF PASS, 32 checks
   * - ``lmd_b1`` (B1)
     - SIGNOFF PASS, +0.600 / +0.060 ns, 53.84 mW
     - SIGNOFF PASS, 32 checks
   * - ``lmd_c`` (C)
     - SIGNOFF PASS, +0.027 / +0.054 ns, 62.21 mW
     - SIGNOFF PASS, 32 checks
   * - ``lmd_c1`` (C1)
     - SIGNOFF PASS, +0.088 / +0.079 ns, 51.38 mW
     - SIGNOFF PASS, 32 checks
   * - ``lmd_d`` (D)
     - SIGNOFF PASS, +0.012 / +0.077 ns, 46.78 mW
     - SIGNOFF PASS, 32 checks
   * - ``lmd_e`` (E)
     - SIGNOFF PASS, +0.044 / +0.076 ns, 45.17 mW
     - SIGNOFF PASS, 32 checks
   * - Project checks
     - all passed; the run exited 0 after 7,931 s (2 h 12 min) on 15
       cores, beside the ``--release`` runs and CI
     -

A ``--release`` run started once the main run had printed the verdict of
its level, so at most one ran beside the main run.

Figures
=======

Setup and hold are sign-off's (slow-corner setup in ``func``, the least
hold over the corners), power is the workload's at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - A
     - B1
     - C
     - C1
     - D
     - E
   * - Logic cells
     - 25,621
     - 25,689
     - 26,202
     - 26,138
     - 26,138
     - 26,208
   * - Placed cells
     - 36,910
     - 36,967
     - 37,738
     - 38,388
     - 37,853
     - 36,898
   * - Clock tree power (mW)
     - 14.44
     - 14.45
     - 14.09
     - 13.93
     - 9.54
     - 9.07
   * - Read-clock leads (ns)
     - n/a
     - n/a
     - 0.182 to 0.313
     - 0.169 to 0.373
     - 0.181 to 0.301
     - 0.186 to 0.210
   * - Capture spread per macro (ns)
     - n/a
     - n/a
     - 0.002 to 0.109
     - 0.006 to 0.164
     - 0.005 to 0.114
     - 0.005 to 0.017
   * - Hold-buffer share
     - 1.42%
     - 1.48% (B's cells)
     - 1.30%
     - 1.85%
     - 1.48%
     - 1.03%
   * - Mutants caught (all, control)
     - 26/30, 19/20
     - 26/30, 19/20
     - 26/30, 19/20
     - 26/30, 19/20
     - 26/30, 19/20
     - 27/30, 19/20

Against release 1.7, A's setup rose from +0.583 to +0.600 ns, C's fell
from +0.032 to +0.027 ns, C1's rose from +0.012 to +0.088 ns, D's fell
from +0.076 to +0.012 ns and E's from +0.052 to +0.044 ns. D's power fell
from 50.65 to 46.78 mW, 4.0 mW of it in the clock tree, since D's two-port
macros now hang on capture groups. On the simulated frame C draws
30.19 mW, C1 19.71, D 15.57 and E 14.41 mW (``make power-frame-*`` on the
working build, whose layouts are the clone's byte for byte). B's ECO added
57 hold buffers and resized 4 cells; B1's took 63 spares from 9 clusters,
including the nine flops of the flags, and moved, added and resized no
cell.

Excerpts
========

The last line of each level in the main run and in its ``--release`` run::

    SIGNOFF PASS lmd: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS lmd_b: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS lmd_b1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS lmd_c: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS lmd_c1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS lmd_d: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS lmd_e: 31 passed; not applicable: levels, faults, record

    SIGNOFF PASS lmd: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lmd_b: 32 passed; not applicable: levels, faults
    SIGNOFF PASS lmd_b1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS lmd_c: 32 passed; not applicable: levels, faults
    SIGNOFF PASS lmd_c1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS lmd_d: 32 passed; not applicable: levels, faults
    SIGNOFF PASS lmd_e: 32 passed; not applicable: levels, faults

D's worst setup path in sign-off, the row-table read whose gates the
routed stage moved beside the entry register (slow corner, ``func``)::

    1.3284 ^ u_config.g_table[1].u_table.u_macro/A_CLK
    6.8099 ^ u_config.g_table[1].u_table.u_macro/A_DOUT[1]
    7.1000 v remap11148/Y (sg13g2_a22oi_1)
    7.2238 ^ remap11149/Y (sg13g2_inv_2)
    7.2248 ^ u_row_setup.entry_q[1]$_DFF_PP0_/D
    0.0125   slack (MET)

Project checks
==============

Every project check passed in the main run: the floorplan checks of A, C,
C1 (0 failures), D (``--revision D``) and E (``--revision E``); scan shift
through every chain and the four-state reset on the RTL of A, C, C1 and E
and on all seven final netlists; stack traffic; slew against sign-off's
parasitics (the flow's capacitance within 5% under and 10% over, worst
8.8% over on C1); the hold share; clock skew and the read-clock windows of
all seven; E's scan-enable leaves on the placed and final layouts; B's
and B1's ECO records; B's equivalence with A register by register; C's
output-stage proof; C1's gating proofs in both reset models with their
faults; and E's background proof in the asynchronous model, row-table and
reciprocal proofs in both, and the three faults.

Not checked
===========

* E's background proof in the edge reset model was not run; it is run
  alone with ``tests/formal/e_memories.sh`` and was undecided within 900 s
  on release 1.7 (``tests/formal/README.rst``).
* The trailer bench of C and C1 (``tests/trailer``) runs in their sign-off
  and is not a release bar.
* The power breakdowns by unit were not run on these layouts; only the
  frame totals were.
