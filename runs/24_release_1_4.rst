=========================
24: Release 1.4
=========================

Release 1.4 is commit e6787cb. It changes no RTL, constraint or layout of
any revision. Against release 1.3 it adds the trailer saturation checks to
the testbench (run record 22), drops the trailer bench that revision C's
configuration ran as an extra bench, runs the clock skew script in the
layout tool, and adds the power study of revision C (run record 23).

The release was built from a clean clone of e6787cb beside the locked
limits, with an empty build folder under ``/var/cache``::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It exited 0 in 46 minutes 16 seconds on 15 cores, with every project check
passing. ``signoff run --release`` then ran on each configuration, two at
a time.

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
     - SIGNOFF PASS, 32 checks passed, with 26 of 30 and
       19 of 20 mutants caught by the testbench alone

The last lines of the four ``--release`` runs, and C's mutation and
record checks::

    PASS  mutants      2 of 2 items passed, 402 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lmd_c: 32 passed; not applicable: levels, faults
    SIGNOFF PASS lmd: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lmd_b: 32 passed; not applicable: levels, faults
    SIGNOFF PASS lmd_b1: 32 passed; not applicable: levels, faults

Every synthesized netlist (A, B1 and C), every routed DEF and every final
netlist (A, B, B1 and C) is byte for byte release 1.3's build of the same
file (run record 21). The four GDS files differ from release 1.3's only in
the dates of their library and structure records, and KLayout's layout
comparison finds their content identical. The figures that ``--record``
wrote to ``runs/signoff.csv`` equal release 1.3's, so the file is
unchanged, and so are the four clock skew reports, now written by the
layout tool.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - A
     - B
     - B1
     - C
   * - Setup slack, slow corner
     - +0.583 ns
     - +0.585 ns
     - +0.585 ns
     - +0.032 ns
   * - Power, bench workload, typical corner
     - 53.34 mW
     - 53.35 mW
     - 53.35 mW
     - 65.35 mW
   * - Mutants caught, testbench alone (all, control)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20 (release 1.3: 25 of 30)
   * - RTL simulation of the twelve runs
     - 5.4 s
     - 5.3 s
     - 7.1 s
     - 5.5 s

CI (``.ci/run`` on a fresh clone with an empty ``HOME``) passed on e6787cb
in 4 minutes 28 seconds, while the release build ran beside it, and on
868392e, which records this release, in 4 minutes 40 seconds alone. The
longer runs of the testbench add about a minute to release 1.3's
3 minutes 41 seconds.

The lock check passed in each of the four sign-off runs. The mutant
survivors, none of which the new checks reach, are listed in run record 22
and in the README, section Open items.
