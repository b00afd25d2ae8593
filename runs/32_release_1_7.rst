=======================
32: Release 1.7
=======================

Release 1.7 adds revision E (run records 30 and 31). Its release commit is
4f7b2af. The run was made from a clean clone of that commit beside the
locked limits, with an empty build folder, eight threads, and
``make signoff SIGNOFF_FLAGS=--record``, which built the seven revisions
to GDS and the hand-off views, ran the seven sign-off configurations and
every project check. ``signoff run --release`` was then run on each
configuration in the same clone, with its own output folder, two at a time
beside the main run once the layouts stood. E's ``--release`` run needs
E's row of ``runs/signoff.csv``, which the main run writes only when it
reaches E, so E's row was first written by a run of its own
(``signoff run signoff/lmd_e.toml --record``) beside the main run.

Byte for byte
=============

The clone's synthesized netlists of A, B1, C and C1, and the routed DEFs
and final netlists of A, B, B1, C, C1 and D, were compared with ``cmp``
against the same files built on this machine at the start of the session
from release 1.6's flow (commit 220fccf, whose flow and RTL are 1f093a9's,
and A's synthesized netlist from a clone of 1f093a9 itself): all equal.
Their GDS files are equal by KLayout's comparison. E's routed DEF in the
clone is equal to run 31c's.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - ``make signoff`` (``--record``)
     - ``signoff run --release``
   * - ``lmd`` (A)
     - SIGNOFF PASS, +0.583 / +0.068 ns, 53.34 mW
     - SIGNOFF PASS, 31 checks
   * - ``lmd_b`` (B)
     - SIGNOFF PASS, +0.585 / +0.047 ns, 53.35 mW
     - SIGNOFF PASS, 32 checks
   * - ``lmd_b1`` (B1)
     - SIGNOFF PASS, +0.585 / +0.042 ns, 53.35 mW
     - SIGNOFF PASS, 32 checks
   * - ``lmd_c`` (C)
     - SIGNOFF PASS, +0.032 / +0.035 ns, 65.35 mW
     - SIGNOFF PASS, 32 checks
   * - ``lmd_c1`` (C1)
     - SIGNOFF PASS, +0.012 / +0.039 ns, 51.04 mW
     - SIGNOFF PASS, 32 checks
   * - ``lmd_d`` (D)
     - SIGNOFF PASS, +0.076 / +0.046 ns, 50.65 mW
     - SIGNOFF PASS, 32 checks
   * - ``lmd_e`` (E)
     - SIGNOFF PASS, +0.052 / +0.061 ns, 45.24 mW, also in the run that
       wrote its record
     - SIGNOFF PASS, 32 checks
   * - Project checks
     - not finished when this record was written (02:01, 4 h 25 min into
       the run): A's, B's, B1's and C's checks, C's output-stage proof and
       C1's layout checks had passed, with no failure in the log; C1's
       gating proofs, D's and E's checks were still running
     -

The run took longer than release 1.6's 97 minutes, with ``--release``
runs and proof work beside it on the same 15 cores (load up to 34).
