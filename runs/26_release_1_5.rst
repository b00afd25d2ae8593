=========================
26: Release 1.5
=========================

Release 1.5 is commit 0019d91. It adds revision C1, revision C with 14
more clock gates and a clock tree built for power (run record 25), and
changes no RTL, constraint or layout of A, B, B1 or C.

The release was built from a clean clone of 0019d91 beside the locked
limits, with an empty build folder under ``/var/cache``::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It exited 0 in 76 minutes 48 seconds on 15 cores, with every project check passing,
C1's gating proofs and their fault runs included. ``signoff run
--release`` then ran on A, B and B1 together and then on C and C1.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Level
     - ``make signoff``
     - ``signoff run --release``
   * - ``lmd`` (A)
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - ``lmd_b`` (B)
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed
   * - ``lmd_b1`` (B1)
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed
   * - ``lmd_c`` (C)
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed
   * - ``lmd_c1`` (C1)
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 32 checks passed, with 27 of 30 and 19 of 20
       mutants caught by the testbench alone and the power goal met

The last lines of the ``--release`` runs, and C1's mutation, goals and
record checks::

    PASS  mutants      2 of 2 items passed, 414 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lmd_c1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS lmd: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lmd_b: 32 passed; not applicable: levels, faults
    SIGNOFF PASS lmd_b1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS lmd_c: 32 passed; not applicable: levels, faults

The synthesized netlists of A, B1 and C, and the routed DEFs and final
netlists of A, B, B1 and C, are byte for byte those of a clean build of
a9b7b67, whose build inputs are release 1.4's (e6787cb): only documents
differ between them. The four GDS files differ only in the dates of their
records, and KLayout's layout comparison finds their content identical.
C1's synthesized netlist, routed DEF and final netlist are byte for byte
those of the run that run record 25 signed off. The figures that
``--record`` wrote to ``runs/signoff.csv`` equal the committed ones, so the
file is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Figure
     - A
     - B
     - B1
     - C
     - C1
   * - Setup slack, slow corner
     - +0.583 ns
     - +0.585 ns
     - +0.585 ns
     - +0.032 ns
     - +0.012 ns
   * - Hold slack
     - +0.068 ns
     - +0.047 ns
     - +0.042 ns
     - +0.035 ns
     - +0.039 ns
   * - Power, bench workload, typical corner
     - 53.34 mW
     - 53.35 mW
     - 53.35 mW
     - 65.35 mW
     - 51.04 mW (goal 52 mW)
   * - Mutants caught, testbench alone (all, control)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

C's and C1's sign-off runs also ran the trailer bench as an extra bench,
which counts for coverage and mutants but not at a release, so the
mutation figures above are the testbench's alone.

CI (``.ci/run`` on a fresh clone of 0019d91 with an empty ``HOME`` and no
other environment than ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``) passed in
4 minutes 57 seconds, while the release build ran beside it, and on
24fd165, which records this release, in 4 minutes 30 seconds alone. It now
runs the lock, design and bench checks of C1 as well.

The lock check passed in each of the five sign-off runs. The mutant
survivors are listed in ``signoff/pending`` and in the README, section
Open items.
