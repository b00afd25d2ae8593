=========================
21: Release 1.3
=========================

From a clean checkout of commit a46ce07 in a folder beside the locked
limits, with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` built revision A, B's timing ECO, B1's metal-only ECO and
revision C to GDS, wrote the hand-off views of all four, ran the four
sign-off configurations and every project check. It took 44 minutes 58
seconds on 15 cores and exited 0. ``signoff run --release`` then applied
the release bars to each configuration.

.. code-block:: text

   SIGNOFF PASS lmd: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS lmd_b: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS lmd_b1: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS lmd_c: 31 passed; not applicable: levels, faults, record
   with --release:
   SIGNOFF PASS lmd: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS lmd_b: 32 passed; not applicable: levels, faults
   SIGNOFF PASS lmd_b1: 32 passed; not applicable: levels, faults
   FAIL  mutants      1 of 2 items passed, 269 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL lmd_c (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The lock check passed in every configuration (27 locked files and the
locked pending list). The synthesized netlists of A and B1 and the routed
DEFs of A, B and B1 are byte for byte those of release 1.2's release build,
and C's routed DEF is that of the working build (run 20f).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure of revision C
     - Limit
     - Release run
   * - Setup slack, slow corner
     - 0 at 6.250 ns
     - +0.032 ns
   * - Hold slack over 60 ps
     - 0
     - +0.035 ns (fast corner)
   * - Read clocks ahead of their capture registers
     - 0.15 to 0.40 ns
     - 0.163 to 0.382 ns
   * - Port register skew
     - 0.5 ns
     - 0.254 ns
   * - Worst slew, slow corner
     - 0.8 ns
     - 0.727 ns
   * - Die, pins, pin order
     - B's
     - frozen check passed (3 items)
   * - Power, typical corner
     - not limited
     - 65.35 mW
   * - Mutants (all, control)
     - 85%, 70%
     - 86.7% with the trailer bench, 83.3% without; 95%

C's only miss is at the release bar, whose mutation check counts the
locked testbench alone. The sixth survivor of C's draw (mutant 30, the
merged rejected count saturating at 47) is killed by the trailer bench
(``tests/trailer``), which sign-off counts outside a release. The locked
testbench cannot take the test, so the miss stays, and the README lists it.
