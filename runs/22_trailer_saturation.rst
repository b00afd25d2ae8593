====================================
22: Trailer saturation in the bench
====================================

Release 1.3 signed off revision C but missed the release bar on mutants:
the testbench caught 25 of 30 of C's draw, and the test that caught the
26th (mutant 30, the merged rejected count saturating at 47 instead of 63)
stood in a bench of its own, which a release does not count. No run of the
testbench drove any trailer count past its largest value, except the
stream-error count of each frame 0, which the 1,080 one-beat lines of the
bootstrap saturate.

The testbench now drives each of the trailer's six counts past its largest
value, to it and to one below it, in one frame and across trailers merged
behind a full FIFO. The checks were written from the specification, section
Status trailer and section Output FIFO and back-pressure, without reading
the RTL or the trailer bench, and then read against the specification
afresh by someone who had written neither (findings below). The twelve runs
stay twelve with the same plusargs. The new frames start after each host
run's own stimulus and checks, so that every earlier check falls in the
same cycle, and the logs of the three host runs are identical to release
1.3's up to that point.

Against release 1.3's text (commit a46ce07), ``git diff --stat`` gives::

    tb/lmd_tb.sv     | 352 +++++++++++++++++++++++++++++++++++++++++++++++
    tb/lmd_tb_pkg.sv | 106 +++++++++++++++++
    2 files changed, 458 insertions(+)

No line was removed or changed. The added checks, in the order in which
they run:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Run
     - Added check
     - Expected field (sum)
   * - ``stream_errors``
     - three disabled frames of 70, 63 and 62 one-beat lines, each with as
       many one-beat packets rejected at their header
     - stream_errors and rejected 63 (70), 63 and 62
   * - ``limits``
     - three frames of eight one-beat lines whose first 70, 63 and 62 rows
       are late and whose other rows have depth 0
     - overruns 63 (70), 63 and 62, skipped 512 in each
   * - ``backpressure``
     - ``pt_ready`` low while 200 rows of 23 records fill the FIFO
     - dropped 4095 (4,342 not delivered)
   * - ``backpressure``
     - two frames merged: 40 + 30, 40 + 23 and 40 + 22 one-beat lines, late
       rows and rejected packets, 512 + 512, 512 + 511 and 512 + 510
       skipped rows
     - stream_errors, rejected and overruns 63 (70), 63 and 62, skipped
       1023 (1024), 1023 and 1022
   * - ``backpressure``
     - two frames merged: 91 + 91 rows of 23 records, 91 rows of 23 and 91
       of 22, 89 + 89 rows of 23
     - dropped 4095 (4,186), 4095 and 4094
   * - ``backpressure``
     - two frames merged, the first at the limit on its own: 70 + 5
       one-beat lines, late rows and rejected packets, 200 + 10 rows of 23
       records
     - stream_errors, rejected and overruns 63 (75), skipped 1023 (1024),
       dropped 4095 (4,830)
   * - ``backpressure``
     - one frame each of 195 rows of 21 records and 178 rows of 23,
       behind a full FIFO and written alone
     - dropped 4095 and 4094
   * - ``backpressure``
     - 65, 64 and 63 frames of one ``pix_sof`` beat merged
     - merged 63 (64), 63 and 62
   * - ``backpressure``
     - ``pt_ready`` high for one cycle before each group
     - exactly one word crosses the port
   * - every run
     - a delivered ``dropped`` of 4095 with fewer than 4,095 records that
       the model gives and the port did not deliver
     - fails (the earlier check stops at 4095)

Each case also fails when the model's unsaturated sum is not the planned
one, when the trailer covers another number of frames than planned, or when
one merged frame reaches the limit on its own, so that a stimulus that
misses its case fails the run. A trailer whose merged count reads 63 is
taken to cover the frames that the run merged behind it.

Every check was seen to fail on a bad input, in 36 runs of copies of the
bench and model in the build folder: a field rewritten at the port to one
below the limit or reaching it one early, a model with one limit lowered,
and stimulus one short of each case. For example::

    trailer of frame 11 over 2 frames: rejected is 47 from a sum of 70, expected 63
    trailer of frame 23 over 63 frames: merged is 62 from a sum of 62, expected 63
    frame 21: 0 delivered records and dropped saturated at 4095, the model gives at most 4094 records

Review
======

The additions were then read against the specification by someone who had
written neither the RTL, the trailer bench nor the checks, who ran the
bench and built copies to show each case. No expected value was found to
differ from the specification, and no earlier check was found removed,
loosened, reordered or moved (the three host runs match release 1.3's
logs line for line up to their closing summary).

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Finding
     - Severity
     - Fix
   * - No merge in which one frame is already at the limit on its own, so
       a design that saturated only when packing the trailer and added the
       low bits in a merge (70 + 5 giving 11) passed
     - medium
     - the 70 + 5 and 200 + 10 groups above, whose checks require the
       first frame to reach the limit
   * - Dropped in one frame checked only past the limit, not at 4095 and
       4094
     - low
     - the 195 x 21 and 178 x 23 frames above
   * - The next frame followed each ``pt_ready`` pulse by 8 cycles, while
       the specification gives no bound on when the waiting trailer is
       written, so a slower correct design would merge a frame into the
       wrong group
     - low
     - 64 cycles after each pulse
   * - No merge joins frames whose ``disabled`` or ``bg_default`` bits
       differ, so a design that ANDed the flags instead of ORing them would
       pass every run
     - low
     - not fixed in this release, listed as open

The fixes were seen to fail on bad inputs in the same way: with the
merged stream-error count of a saturated frame rewritten to its low bits
(11), with a single frame's dropped count of 4094 rewritten to 4095, and
with the first frame of the 70 + 5 group cut to 62::

    trailer of frame 23 over 2 frames: stream_errors is 11 from a sum of 75, expected 63
    trailer of frame 28 over 1 frames: dropped is 4095 from a sum of 4094, expected 4094
    run did not reach its case: trailer of frame 23: its first frame reaches stream_errors 63 on its own

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.3
     - This change
   * - Simulated cycles, twelve runs
     - 1.99 M
     - 2.51 M (``backpressure`` 267,332 to 714,619)
   * - RTL simulation, twelve runs (sign-off's ``rtl_simulation_s``)
     - 4.2 s (A)
     - 5.2 s (A), 5.3 s (C)
   * - Bench on A's, B1's and C's RTL
     - 12 of 12
     - 12 of 12 each
   * - Gate-level runs on A's, B's, B1's and C's synthesized and final
       netlists
     - 24 of 24 each
     - 24 of 24 each
   * - Coverage, A and C
     - pass
     - pass
   * - Mutants of A's draw, testbench alone
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Mutants of C's draw, testbench alone
     - 25 of 30, 19 of 20
     - 26 of 30, 19 of 20

The release 1.3 figures are from that release's run (run record 21). The
others come from ``signoff run --only`` on each configuration with the new
text: bench, gate-level runs, coverage and mutants on A, the same on C with
mutants run from a copy of C's configuration without release 1.3's extra bench, and
bench and gate-level runs on B and B1, every one of them on the final
text. Run record 24 repeats all of them in the release run. C's mutant 30 is now caught by ``backpressure``. The
survivors were tried against the new checks in those runs, every run on
every survivor, and none of them is caught:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Survivor
     - Why the new checks do not reach it
   * - A 1, C 1
     - ``pending_f_h`` never reset: its reset value never reaches a row,
       because rows run only after a camera packet writes it
   * - A 11, C 11
     - line-buffer bank 3's write clock inverted: shows only where a read
       meets a write on one address in one cycle, which the interface
       specification rules out
   * - A 13, C 13
     - background macro 0 reading during writes: no write reaches that
       macro between a row's read and its first group
   * - A 22, C 22
     - the ridge filter's clock gate always enabled: the extra loads
       differ only in cycles whose valid flags are low
   * - A 101, C 102
     - ``select_pix`` loaded in every filter cycle: differs only while
       ``select_valid`` is low
