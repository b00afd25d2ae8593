====================================================
33: Stream-error and overrun counts, every revision
====================================================

The trailer lost a stream error when a ``pix_sof`` beat with ``pix_eol``
(a short line 0 of the new frame) was followed at once by an early
``pix_sof``, or by one to three one-beat lines and then an early
``pix_sof``: ``k`` + 1 errors were reported where ``k`` + 2 were due. The
receiver sent one error pulse a cycle. It held the error of the short
line 0 for the cycle after ``frame_sof`` and, while short lines followed,
carried it on, so the cycle that finally sent it also carried the early
``pix_sof``'s error, and extraction added one. Row setup had the same
pattern: a late row and a cut by line ``y`` + 4 in one cycle sent the
second overrun a cycle later, and when the beat of that cycle was a
``pix_sof``, that overrun was counted in the next frame.

Fix
===

``eco/a.patch`` makes ``ev_stream_error`` and ``ev_overrun`` two-bit
counts, so each cycle sends every event of its own frame and extraction
adds up to two. Nothing is carried further than the cycle after
``frame_sof``. The patch is applied first to the frozen sources of every
revision (``make sources-a``), before B1's, C's, C1's and E's own. It also
adds cases to two testbench runs (``tb/runs.rst``), written from the
specification and not from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run on revision A's RTL (``make fault-bench``)
     - frozen counts (``tests/stream/fault_frozen_counts.patch``)
     - ``eco/a.patch``
   * - ``stream_errors``: one too few in five frames
     - FAIL (10 errors)
     - PASS
   * - ``same_cycle``: frame 10 shows 1 overrun, frame 11 shows 3, 2 each due
     - FAIL (4 errors)
     - PASS
   * - the other ten runs
     - PASS
     - PASS

The overrun case is reached only when ``pix_sof`` falls in the cycle of
both events. With ``pix_sof`` one or two cycles later, or either event
alone, the frozen RTL counts right.

Layouts
=======

Every revision was laid out again from its mended RTL with eight threads.
A, B and B1 went through unchanged scripts. C's and D's read clocks failed
on their new layouts, and the flow changed as follows.

C, first run
    The tree stage found no tap inside the row table's window for
    ``g_table[0]`` (best 1.250 ns against 1.271 to 1.498 ns). The stage
    took the estimate nearest its goal, even outside the window, where one
    inside lay further from the goal. It now takes only taps inside the
    window. The second run routed, and sign-off found -0.009 ns from
    ``g_table[1]`` to ``entry_q[0]``: the macro's clock arrived 0.19 ns
    after its capture register, against the tree stage's estimate of
    0.23 ns ahead, because the register's gated subtree came out 0.3 ns
    earlier than estimated. C has no routed read-clock stage, so nothing
    caught it.
C, with the routed stage
    C1's routed read-clock stage, run on C, ended its three passes with
    banks 5, 6 and 7 leading by 0.12 to 0.30 ns, outside the window.
C, with capture groups
    E's capture groups for the ten two-port macros put their leads at
    0.224 to 0.236 ns at the tree stage, and the routed stage found all 14
    inside in its first pass. Sign-off: +0.027 ns setup, +0.054 ns hold.
C1
    The tree stage's window rule failed on the background macro 0,
    whose 64 capture registers spread 0.267 ns, over the window. On the
    power tree such a macro now takes the tap nearest its goal, and the
    routed stage brought every lead inside after three passes. Sign-off:
    +0.088 ns setup, +0.079 ns hold. C1 keeps its taps without capture
    groups.
D, first run
    The routed stage ended its three passes with five banks outside: bank
    6's capture registers arrived from 1.724 to 2.145 ns, 0.42 ns apart,
    and moving their leaves back and forth did not close them.
D, with capture groups
    Every lead was inside after the first pass, and sign-off found
    -0.019 ns from ``g_table[1]`` through an ``a22oi_1`` and an inverter to
    ``entry_q[1]``. Repair made no change to it. A trial that took the
    row table's tap toward the window's middle when its read path missed
    made it -0.057 ns (the tap's longer wire delayed the macro clock
    instead), and was dropped. The gates stood 90 um from the register,
    which the placement stage fixes near the macros' pins.
D, gates beside the register
    D's routed stage now moves the gates of a failing read path from a
    single-port macro (at most two) to the nearest free sites beside the
    register. Sign-off: +0.012 ns setup, +0.077 ns hold.
E
    Laid out on D's final DEF with unchanged scripts. Sign-off: +0.044 ns
    setup, +0.076 ns hold.
B1
    The metal-only ECO on B's new layout ran without error, but sign-off
    failed equivalence and gate-level simulation: ``wait_flags`` had no
    partner in the RTL, the trailer flags at the FIFO's ``A_DIN[2:4]``
    differed, and the backpressure run lost a merged flag (accepted 100
    where 110 was due). In B1's netlist the flags' load term is
    ``~new_valid | merge``, where ``merge`` needs eleven random register
    bits at once (``new_valid``, ``wait_valid`` and nine free-count bits
    at zero). Over the 2,048 random vectors of this run it never came up,
    so the term matched the base net that carries ``~new_valid`` and the
    cone stopped there, dropping the merge. With seeds 1 to 4 the two nets
    differ in 1 to 4 vectors, so the match held by chance on this run's
    stream. ``scripts/eco_cones.py`` now takes a match only when every
    value of the two nets' joint inputs (at most 16) confirms it; here the
    base net carrying ``~new_valid | merge`` is confirmed instead. An
    exhaustive evaluation of the cones over their sources fails the old
    ``cones.v`` on ``wait_flags[0..2]`` and passes the new one. Sign-off on
    the new B1: equivalence and the RTL check pass with every register
    paired, frozen and slack pass.
The testbench's run count
    Sign-off allows at most twelve testbench runs, so the cases could not
    be runs of their own. Placed first in ``stream_errors``, the stream
    cases moved that run's frame numbers, and B1's flag checks of frames 1
    and 2 failed for not reaching their cases; in ``queue_carry``,
    ``near_rows`` and ``limits`` they moved those runs' own cases. They run
    first in ``frame_cancel``, and the overrun cases last in
    ``same_cycle``.

Weak points and what was not checked
====================================

* D's closing margin is 12 ps of setup, on the row-table read path that
  the gate move closed.
* The tree stage's estimate of the row setup's gated subtree was 0.3 ns
  late on C's and D's placements. Capture groups and the routed stage
  cover it for the read clocks; the estimate itself is not mended.
* No testbench case brings a late row, a cut and ``pix_sof`` into one
  cycle in pair or shared mode, or a ``pix_sof`` with ``pix_eol`` as the
  very first beat after reset.
