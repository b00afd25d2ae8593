====
Runs
====

Each row is one layout run that decided something, from a clean build of its
commit's files unless the record says otherwise. Timing is the flow's own
report at the stage reached, at the slow corner for setup and both corners
for hold, unless the record gives sign-off's figures. Overflow counts global
routing edges over the tracks that detailed routing can fill, not over the
adjusted capacity. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1
   :widths: 6 24 10 9 9 9 11 9 13

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - First synthesis, ``LANES`` = 4
     - synthesis
     - +0.19 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 468,574
   * - 02
     - First floorplan, open channels
     - global route
     - 0.00
     - 0.00
     - +0.06
     - 0 (2,133 edges over adjusted capacity)
     - n/a
     - 608,855 (placed)
   * - 03
     - Fences and blockages in the line-buffer stack, macro tie cells,
       reset and scan-enable trees
     - global route
     - +0.25
     - 0.00
     - -0.15
     - 0
     - n/a
     - n/a
   * - 04
     - Channel repeaters, port buffers
     - signoff timing
     - +0.21
     - 0.00
     - -0.21
     - 0
     - 0
     - n/a
   * - 05
     - Stack above the FIFO pair, repair after routing; SIGNOFF PASS
     - GDS
     - +0.486
     - 0.00
     - +0.037
     - 0
     - 0
     - 657,410
   * - 06
     - Revision B ECO, one round (sign-off)
     - GDS
     - +0.487
     - 0.00
     - +0.017
     - 0
     - 0
     - 660,977
   * - 08
     - Revision B ECO on sign-off's RC corners, long nets kept from the
       repair with stronger drivers (sign-off)
     - GDS
     - +0.487
     - 0.00
     - +0.043
     - 0
     - 0
     - 663,294
   * - 08a
     - LEF vias and RC corners in revision A's whole flow, estimates too (dropped)
     - signoff timing
     - +0.340 (A)
     - 0.00
     - n/a
     - 0
     - 0
     - n/a
   * - 08b
     - 08a with slew repaired again on the global routes and four-load upper tree levels (dropped)
     - GDS
     - +0.08 (A, flow)
     - n/a
     - +0.04 (flow)
     - 0
     - 0
     - n/a
   * - 08c
     - 08b with buffer chains along long nets (dropped)
     - signoff timing
     - +0.061 (A)
     - 0.00
     - +0.048
     - 0
     - 0
     - n/a
   * - 08d
     - Revision A unchanged, B's ECO on the corrected extraction alone (dropped)
     - signoff timing
     - +0.170 (B)
     - 0.00
     - +0.039
     - 0
     - 0
     - n/a
   * - 08e
     - 08 with a buffer on each long net's wire or in a stack channel (dropped)
     - GDS
     - +0.15 (B, flow)
     - n/a
     - +0.04 (flow)
     - 0
     - 0
     - n/a
   * - 08f
     - 08 with only nets whose driver can grow kept from the repair (dropped)
     - signoff timing
     - +0.405 (B)
     - 0.00
     - +0.040
     - 0
     - 0
     - n/a
   * - 08g
     - 08 with only nets across a macro kept from the repair (dropped)
     - signoff timing
     - +0.487 (B)
     - 0.00
     - +0.044
     - 0
     - 0
     - n/a
   * - 09
     - Release 1.0: ``make signoff`` from a clean checkout, both revisions
       (sign-off; A then B)
     - GDS
     - +0.486, +0.487
     - 0.00
     - +0.037, +0.043
     - 0
     - 0
     - 657,410, 663,294
   * - 10a
     - Line buffer as one column on the west edge, first trial
       (study, dropped)
     - global route
     - -14.90
     - -176.85
     - -0.01
     - 0 (1 edge over adjusted capacity)
     - n/a
     - n/a
   * - 10b
     - Two columns with 72 um streets, first trial (study, dropped)
     - global route
     - -0.92
     - -5.30
     - +0.01
     - 0 (685 edges over adjusted capacity)
     - n/a
     - n/a
   * - 10c
     - Column with buffers at the channels' ends (study, commit 2c210fd)
     - global route
     - +0.18
     - 0.00
     - +0.06
     - 0 (3 edges over adjusted capacity)
     - n/a
     - n/a
   * - 10d
     - Streets with the same buffers (study, commit 2c210fd, dropped)
     - global route
     - -0.87
     - -21.05
     - -0.03
     - 0 (423 edges over adjusted capacity)
     - n/a
     - n/a
   * - 10e
     - 10c after the review (study, commit 64dff99)
     - global route
     - +0.33
     - 0.00
     - +0.07
     - 0 (2 edges over adjusted capacity)
     - n/a
     - n/a
   * - 11
     - Release 1.1 layout: column floorplan after the review, row table
       facing, setup repaired to a margin after routing; revision B by the
       same ECO (sign-off; A then B)
     - GDS
     - +0.543, +0.543
     - 0.00
     - +0.073, +0.070
     - 0
     - 0
     - 652,876, 653,453
   * - 12
     - Release 1.1: ``make signoff`` from a clean checkout of 77120cd, both
       revisions, then ``signoff run --release`` on each (sign-off; A then B)
     - GDS
     - +0.543, +0.543
     - 0.00
     - +0.073, +0.070
     - 0
     - 0
     - 652,876, 653,453
   * - 13
     - SRAM grid halo of 2 um, with three ways to keep the banks' read
       clocks inside the budget (dropped; read clock outside it)
     - signoff timing
     - +0.641 (A)
     - 0.00
     - +0.073
     - 0
     - 0
     - 650,257
   * - 14
     - Spare cells in the base, first mix (19 clusters of 28), A laid out
       again and B's ECO redone (sign-off timing; A then B)
     - GDS
     - +0.594, +0.593
     - 0.00
     - +0.067, +0.049
     - not read
     - 0
     - 668,050 (A)
   * - 15
     - Spare mix from the logic's classes (18 clusters of 30, one at each
       channel's end), macros' grid 3 um above and below, A and B again
       (sign-off; A then B)
     - GDS
     - +0.583, +0.585
     - 0.00
     - +0.068, +0.047
     - 0 (39 edges over adjusted capacity)
     - 0
     - 673,050, 673,598
   * - 16
     - Revision B1 as a metal-only ECO on run 14's B, five ways of routing
       and three of closing slew (16e, sign-off timing)
     - GDS
     - +0.593
     - 0.00
     - +0.034
     - n/a
     - 0
     - 668,050 (B's cells)
   * - 17
     - Release 1.2: ``make signoff`` from a clean checkout of 729bfef,
       all three revisions, then ``signoff run --release`` on each
       (sign-off; A, B, B1)
     - GDS
     - +0.583, +0.585, +0.585
     - 0.00
     - +0.068, +0.047, +0.042
     - 0 (39 edges over adjusted capacity)
     - 0
     - 673,050, 673,598, 673,598
   * - 18
     - Frozen sources under the lock, B1's change as a patch; A, B and B1 rebuilt
     - GDS
     - as 17
     - 0.00
     - as 17
     - as 17
     - 0
     - 673,050, 673,598, 673,598
   * - 19
     - Revision C: frozen RTL at 6.250 ns in B's outline, A's read clocks
     - global route
     - -0.600
     - -64.71
     - +0.01
     - not read
     - n/a
     - 631,564 (placement)
   * - 20a
     - C: both next states registered behind the head, read clocks on tree nets
     - global route
     - -1.38
     - -49.86
     - -0.02
     - not read
     - n/a
     - 645,515 (placement)
   * - 20b
     - C: front and second entries, capture and head registers fixed at their pins, head clocked late
     - GDS
     - -0.40
     - -23.78
     - +0.05
     - not read
     - not read
     - not read
   * - 20c
     - C: registered pt_ready left on the tree, read clocks a third into the window (sign-off: -0.149, +0.066)
     - GDS
     - -0.288
     - -15.18
     - +0.06
     - not read
     - not read
     - not read
   * - 20d
     - C: reset folded into the head's load enable (dropped)
     - GDS
     - -0.466
     - -19.23
     - +0.06
     - not read
     - not read
     - not read
   * - 20e
     - C: read captured with no gate, head chosen by pt_ready (sign-off: +0.005, +0.056)
     - GDS
     - -0.091
     - -0.94
     - +0.04
     - not read
     - not read
     - not read
   * - 20f
     - C: read clocks through own buffers (sign-off: +0.032, +0.035)
     - GDS
     - -0.08
     - -2.11
     - +0.03
     - not read
     - 0
     - 688,044
   * - 21
     - Release 1.3: ``make signoff`` from a clean checkout of a46ce07, all
       four revisions, then ``signoff run --release`` on each (sign-off; A,
       B, B1, C)
     - GDS
     - +0.583, +0.585, +0.585, +0.032
     - 0.00
     - +0.068, +0.047, +0.042, +0.035
     - not read
     - 0
     - 673,050, 673,598, 673,598, 688,044
   * - 22
     - Trailer saturation checks in the testbench; no layout run (bench,
       gate-level runs, coverage and mutants of A, B, B1 and C)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 23
     - Power study of C on release 1.3's routed layout; no layout run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 688,044
   * - 24
     - Release 1.4: ``make signoff`` from a clean checkout of e6787cb, all
       four revisions, then ``signoff run --release`` on each (sign-off; A,
       B, B1, C)
     - GDS
     - +0.583, +0.585, +0.585, +0.032
     - 0.00
     - +0.068, +0.047, +0.042, +0.035
     - not read
     - 0
     - 673,050, 673,598, 673,598, 688,044
   * - 25
     - Revision C1: C with 14 more clock gates and leaf clusters over
       120 um, then its read clocks moved on the routed tree (sign-off;
       attempt 1, the power tree on C's RTL, stopped at the clock tree)
     - GDS
     - +0.0118
     - 0.00
     - +0.0394
     - not read
     - 0
     - 686,582
   * - 26
     - Release 1.5: ``make signoff`` from a clean checkout of 0019d91, all
       five revisions, then ``signoff run --release`` on each (sign-off; A,
       B, B1, C, C1)
     - GDS
     - +0.583, +0.585, +0.585, +0.032, +0.012
     - 0.00
     - +0.068, +0.047, +0.042, +0.035, +0.039
     - not read
     - 0
     - 673,050, 673,598, 673,598, 688,044, 686,582
   * - 27a
     - Revision D, column of four pairs with 40.13 um channels in the
       smaller slot (floorplan study, chosen)
     - global route
     - -0.45
     - -5.04
     - +0.02
     - 0 (113 edges over adjusted capacity)
     - n/a
     - 643,829 (placed)
   * - 27b
     - Revision D, three pairs in the column and the fourth on the north
       edge (floorplan study)
     - global route
     - -3.53
     - -219.00
     - -0.51
     - 0 (2,415 edges over adjusted capacity)
     - n/a
     - 653,801 (placed)
   * - 28a
     - Revision D, column arrangement to GDS with the read-clock stage's
       stop rule and D's rules (sign-off)
     - GDS
     - +0.069
     - 0.00
     - +0.039
     - not read
     - 1 (M1.e beside the background pair)
     - 689,800
   * - 28
     - 28a with Metal1 kept 0.3 um off every macro (sign-off, with
       ``--record``)
     - GDS
     - +0.076
     - 0.00
     - +0.046
     - not read
     - 0
     - 689,552
   * - 28b
     - 28 with the background pair back to back on the FIFO pair, a
       100 um background channel and a 60 um street at the row table
       (design review D5)
     - post-route, failed (read clocks of banks 3 and 6 outside)
     - n/a
     - n/a
     - n/a
     - 0 (87 edges over adjusted capacity)
     - n/a
     - n/a
   * - 29
     - Release 1.6: ``make signoff`` from a clean checkout of 1f093a9, all
       six revisions, then ``signoff run --release`` on each (sign-off; A,
       B, B1, C, C1, D)
     - GDS
     - +0.583, +0.585, +0.585, +0.032, +0.012, +0.076
     - 0.00
     - +0.068, +0.047, +0.042, +0.035, +0.039, +0.046
     - not read
     - 0
     - 673,050, 673,598, 673,598, 688,044, 686,582, 689,552
   * - 30a
     - Revision E, row table on the north edge against the column,
       background on the FIFO pair (``slot_east``)
     - global route
     - -1.28
     - -6.29
     - +0.04
     - 0 (86 edges over adjusted capacity)
     - n/a
     - 636,972 (placed)
   * - 30b
     - Revision E, background in the north-east corner, row table on the
       FIFO pair (``slot_north``)
     - global route
     - +0.03
     - 0.00
     - +0.02
     - 0 (37 edges over adjusted capacity)
     - n/a
     - 635,994 (placed)
   * - 31a
     - 30b to GDS with capture groups, E's scan-enable tree and channel
       ends at 30% (sign-off)
     - GDS
     - +0.057
     - 0.00
     - +0.076
     - not read
     - 4,695 (GDS merge of all five SRAM files; fixed)
     - 668,752
   * - 31b
     - 31a with the review's fixes: two-cycle capture registers placed by
       their loads, group tap within 800 um, post-route stage a check
     - GDS; floorplan check failed (lower pixel channel's end 60.7%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 31c
     - 31b with the channel ends at 20% (sign-off)
     - GDS
     - +0.052
     - 0.00
     - +0.061
     - not read
     - 0
     - 668,723
   * - 32
     - Release 1.7: ``make signoff`` from a clean checkout of 4f7b2af, all
       seven revisions, then ``signoff run --release`` on each (sign-off;
       A, B, B1, C, C1, D, E)
     - GDS
     - +0.583, +0.585, +0.585, +0.032, +0.012, +0.076, +0.052
     - 0.00
     - +0.068, +0.047, +0.042, +0.035, +0.039, +0.046, +0.061
     - not read
     - 0
     - 673,050, 673,598, 673,598, 688,044, 686,582, 689,552, 668,723
   * - 33a
     - ``eco/a.patch``, C and D with release 1.7's flow (working build,
       eight threads)
     - C, C1 at the tree stage; D after routing
     - no tap inside the row table's window (C); five banks outside after
       three passes (D)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 33b
     - taps only inside the window; capture groups on C's and D's two-port
       macros; routed read-clock stage on C (sign-off)
     - GDS
     - C +0.027, D -0.019
     - 0.00, -0.02
     - +0.054, +0.077
     - not read
     - 0
     - 679,369, 678,671
   * - 33c
     - D's failing row-table read's gates beside its register (sign-off)
     - GDS
     - +0.012
     - 0.00
     - +0.077
     - not read
     - 0
     - 678,671
   * - 34
     - Release 1.8: ``make signoff`` from a clean checkout of 7c8c54c, all
       seven revisions, then ``signoff run --release`` on each (sign-off;
       A, B, B1, C, C1, D, E)
     - GDS
     - +0.600, +0.600, +0.600, +0.027, +0.088, +0.012, +0.044
     - 0.00
     - +0.080, +0.060, +0.060, +0.054, +0.079, +0.077, +0.076
     - not read
     - 0
     - 670,394, 670,807, 670,807, 679,369, 692,128, 678,671, 666,070
