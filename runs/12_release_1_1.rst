============================
12: release 1.1 sign-off run
============================

The release run is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
from a clean clone of commit 77120cd, on 15 cores, with an empty build
folder. It synthesized the RTL, built revision A to GDS, ran revision B's
ECO on it, built the hand-off views of both revisions, ran both sign-off
configurations with ``--record`` and then every project check. It took
23 minutes 8 seconds and ended with exit 0. Both routed DEFs are identical,
byte for byte, to those of the working build that run record 11 describes,
and every recorded figure equals run 11's but the RTL simulation time. The
recorded figures are committed in ``runs/signoff.csv``.

The clone stood outside the folder that holds the locked limits, so the
lock check was not applicable in this run. With the recorded figures in
place, ``signoff run --release`` then ran on each configuration from a
clone of the same commit beside the locked limits, on the release run's
build, and applied the release bars, under which nothing may be open.

Verdicts
========

Release run::

    SIGNOFF PASS lmd: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS lmd_b: 30 passed; not applicable: lock, levels, faults, record

The record check is not applicable in a run that writes the record.

Release bars::

    signoff run signoff/lmd.toml --release
    SIGNOFF PASS lmd: 31 passed; not applicable: frozen, levels, faults
    signoff run signoff/lmd_b.toml --release
    SIGNOFF PASS lmd_b: 32 passed; not applicable: levels, faults

Revision A's checks in the release-bar run, as printed::

    lock 2 of 2, rebuilt 4 of 4, design 14 of 14, size 2 of 2, structure 6 of 6,
    placement 3 of 3, antenna 1 of 1, bench 15 of 15, grid 7 of 7, crossings 3 of 3,
    equiv 6 of 6, coverage 5 of 5, parasitics 3 of 3, electrical 19 of 19,
    corners 12 of 12, slack 36 of 36, macros 15 of 15, clocks 10 of 10,
    constrained 19 of 19, exceptions 3 of 3, sdc 22 of 22, gatesim 24 of 24,
    power 3 of 3, routing 6 of 6, mutants 2 of 2, ir 2 of 2, rtl 7 of 7,
    lvs 12 of 12, drc 3 of 3, goals 3 of 3, record 16 of 16
    figures: setup_slack_ns=0.54318 hold_slack_ns=0.073322 power_mw=52.96
             cell_area_um2=6.5288e+05 wire_length_um=2.4401e+06

Revision B adds the frozen check (6 of 6: ports, logic, clock tree, pins,
pin order and outline unchanged against revision A)::

    figures: setup_slack_ns=0.54294 hold_slack_ns=0.069745 power_mw=52.968
             cell_area_um2=6.5345e+05 eco_changed_cells=6

The project checks of the release run all passed:

::

    stack_traffic: done, strict checks pass   (placed, revision A, revision B)
    SCAN PASS                                 (revision A, 8 chains; revision B, revision A's order)
    XCHECK PASS                               (RTL, revision A's netlist, revision B's netlist)
    slew_nets: PASS                           (A: 7.7% over sign-off's capacitance at most, worst 0.637 ns;
                                               B: 7.5%, worst 0.637 ns; target 0.8 ns)
    HOLD SHARE PASS                           (revision A 1.46%, revision B 1.55%)
    ECO RECORD PASS                           (78 added, 4 resized, 2 moved; macros and pins unchanged)
    CLOCK SKEW PASS                           (revision A, revision B)
    Verdict: EQUIVALENT (exit 0)              (revision B's netlist against revision A's)

Against release 1.0
===================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 09)
     - Release 1.1 (this run)
   * - Revision A
     - SIGNOFF PASS
     - SIGNOFF PASS, and under the release bars
   * - Revision B
     - SIGNOFF OPEN, 24 pins over 0.8 ns (worst 1.137 ns)
     - SIGNOFF PASS, and under the release bars
   * - Setup slack, A / B (ns)
     - +0.486 / +0.487
     - +0.543 / +0.543
   * - Hold slack, A / B (ns)
     - +0.037 / +0.043
     - +0.073 / +0.070
   * - ECO: added, resized or moved
     - 309, 260
     - 78, 6
   * - Hold-buffer share, A / B
     - 1.72% / 1.89%
     - 1.46% / 1.55%
   * - Power, typical (mW)
     - 51.5
     - 53.0
   * - Static IR drop, worst rail
     - 0.26%
     - 0.66%
   * - Run time
     - 24 min 47 s
     - 23 min 8 s
