=========================================
25: Revision C1, clock gating and a tree
=========================================

Revision C1 is revision C with 14 more clock gates (``eco/c1.patch``, the
plan's section Revision C1) and a clock tree built for power, laid out
again from the RTL in B's outline with B's pins. Its goal is sign-off's
power figure on the testbench's workload at or under 52 mW, at the typical
corner in ``func``, against C's 65.35 mW, with every other limit of C kept.
C1 met it at the second attempt. Each change was judged on the clocked
layout first, with ``scripts/power_units.tcl`` in OpenROAD (the timer that
agrees with sign-off on the scan flops, run record 23) and the workload
simulated on a netlist written from ``5_cts.def``, before routing.

Clock tree trials
=================

C's tree clusters sinks over at most 60 um, which left 4.2 sinks a leaf
buffer and put 14.6 mW of C's 17.6 mW of clock power in the root tree. The clock-tree stage was run on C's placement with wider clusters,
still at most eight sinks a leaf, and its power set from C's workload
activity with OpenROAD's placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Cluster span
     - Leaf buffers
     - Tree power
     - Note
   * - 60 um (C)
     - 1,225
     - 14.54 mW
     -
   * - 90 um
     - 908
     - 13.00 mW
     -
   * - 120 um
     - 840
     - 12.53 mW
     - taken
   * - 150 um
     - 818
     - 13.06 mW
     - longer leaf wires outweigh the fewer leaves
   * - 200 um
     - not counted
     - not measured
     - the read-clock stage found no tap in the window and stopped

Merging the line buffer's single-sink capture leaves (112 sg13g2_buf_16
leaves) was also tried. It spread the capture registers of a bank over
0.20 to 0.33 ns, more than the read-clock window can hold, and was dropped.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - Power on the workload (mW)
     - Clock
     - Sequential
     - Macros
     - Comb.
     - Total
   * - C, release 1.4, sign-off
     - 17.61
     - 30.54
     - 9.64
     - 7.55
     - 65.35
   * - C, clocked layout
     - 18.61
     - 30.93
     - 9.64
     - 7.32
     - 66.49
   * - Attempt 1: C's RTL with the power tree, clocked layout
     - 16.54
     - 30.85
     - 9.64
     - 7.16
     - 64.19
   * - Attempt 2: C1, clocked layout
     - 14.87
     - 23.84
     - 8.01
     - 5.62
     - 52.35
   * - Attempt 2: C1 routed, sign-off
     - 14.02
     - 23.49
     - 8.01
     - 5.52
     - 51.04

The clocked-layout rows come from ``make power-clocked-c`` and ``make
power-clocked-c1``, and attempt 1's from the same recipe run on a layout
of C's RTL built with ``LMD_CLOCK_TREE=power`` in its own folder. A trial
of attempt 1 routed with the flow before its read-clock stage gave
62.78 mW in sign-off (clock 15.46 mW), so the tree alone could not reach
the goal. Attempt 1 routed with the read-clock stage did not finish: in
the third pass the stage sized one read-clock buffer to sg13g2_buf_16,
which detailed placement could not legalize beside its macro
(``DPL-0033``). That trial layout is not part of any revision.

Attempt 2 adds the gating. The clock falls by 3.6 mW, all of it in the
root tree (C 14.59 mW, C1 10.07 mW), which the gated branches partly
take over. The flops fall by 7.1 mW, since
1,702 of them leave the free clock. The macros fall by 1.6 mW, because
``lb_wr_data`` now loads only on a pixel write: bank 0's ``A_DIN[0]`` makes
19.6 million transitions a second against 80.3 million in C, where the
register followed the bench's random pixel data between beats, and the
macros' input power falls with it. The logic falls by 2.0 mW for the same
reason, behind the held registers.

Read clocks on the routed tree
==============================

C1's first routed layout passed sign-off's slack, clocks, electrical and
power checks (setup +0.0099 ns, hold +0.059 ns, 51.03 mW) but failed the
project's clock skew check on six macros. The wider clusters spread the
capture registers of a bank further, and the taps that the clock-tree
stage picks from placement estimates moved on the routed wires:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Read clock, slow corner
     - First layout (ns)
     - Committed layout (ns)
   * - Line-buffer bank 1
     - 0.233 to 0.429
     - 0.156 to 0.348
   * - Line-buffer bank 3
     - 0.127 to 0.222
     - 0.157 to 0.253
   * - Line-buffer bank 6
     - 0.305 to 0.444
     - 0.206 to 0.356
   * - Line-buffer bank 7
     - 0.164 to 0.419
     - 0.190 to 0.319
   * - Threshold memory 0
     - 0.138 to 0.229
     - 0.179 to 0.216
   * - Threshold memory 1
     - 0.091 to 0.180
     - 0.200 to 0.236

Bank 7's 32 capture registers hung from two branches about 0.2 ns apart,
so no tap of its read clock could hold all of them in the 0.25 ns window.
The fix is a stage after routing, ``flow/read_clock_eco.tcl``, run only
for the power tree. It times the routed tree as the skew check does and,
in up to three passes, moves the leaf buffers that drive only far capture
registers to a nearer tap, moves each macro's first read-clock buffer to
the free tree net that comes nearest the window's middle, and sizes the
buffer at the macro pin, routing again after each round. Hold and the
macro input pins are then repaired again. On C1 it moved 12 capture
leaves and 8 read clocks, sized 3 buffers and ended after the second pass
with every lead inside.

The stage went through three fixes before it was committed:

* The first version left hold at +0.0145 ns, because a macro clocked later
  takes hold from its address pins. A second hold repair took it to
  +0.038 ns but raised bank 2's ``B_ADDR`` slew to 0.798 ns, above the
  0.45 ns to which the macro-pin round holds those pins, so that round
  runs again after it.
* A leaf tapped on another leaf's sg13g2_buf_4 net raised the clock-pin
  slew of that leaf's flops from 58.4 ps to 149.92 ps at typical, 0.08 ps
  under the limit. Taps now go only on nets driven by sg13g2_buf_8 or
  larger.
* On C's RTL (attempt 1) two pairs of leaves were tapped on each other's
  nets in one round, a clock loop that sign-off's power check stopped on
  (``Wire inputs its own output``). The loop test now follows a buffer
  already moved in the round through its new tap, and the stage stops on
  a loop. Two coarser guards were tried first, no tap on a net whose
  driver moved in the round and no tap on a net that clocks registers;
  both changed the choices and left one and then three macros outside
  after three passes (bank 4 at 0.222 to 0.469 ns), so neither was kept.

C1 beside C
===========

Figures are from sign-off's run of each configuration and from
``make power-study-c`` with the sign-off run beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - C
     - C1
   * - Power, sign-off
     - 65.35 mW
     - 51.04 mW
   * - Root tree, sign-off
     - 14.59 mW
     - 10.07 mW
   * - Gated branches, sign-off
     - 2.91 mW (7 gates)
     - 3.85 mW (21 gates)
   * - Flops gated, free (with spares)
     - 2,217, 2,878
     - 3,919, 1,179
   * - Clock gates
     - 7
     - 21
   * - Leaf buffers, sinks a leaf
     - 1,220, 4.18
     - 925, 5.52
   * - Clock buffers at the tree stage
     - 1,461, depth 7 to 9
     - 1,202, depth 8 to 10
   * - Register clock arrival, slow, free and gated means
     - 1.422 ns, 1.392 to 1.469 ns
     - 1.677 ns, 1.603 to 1.702 ns
   * - Synthesized cells
     - 27,953
     - 28,119
   * - Cell area
     - 688,044 um2
     - 686,582 um2
   * - Worst setup, slow
     - +0.032 ns, ``pt_ready`` to ``u_out_fifo.head_data[12]``
     - +0.0118 ns, ``pt_ready`` to ``u_out_fifo.head_data[34]``
   * - Worst hold, fast
     - +0.035 ns, ``u_extract.q_first[0][2]`` to the FIFO's ``A_DIN[6]``
     - +0.0394 ns, ``u_fetch.u_engine.read_address[14]`` to bank 1's
       ``B_ADDR[6]``
   * - Clock-pin slew, typical
     - 59.5 ps
     - 58.4 ps
   * - Read-clock leads, slow
     - 0.163 to 0.382 ns
     - 0.156 to 0.362 ns
   * - Point-port skew, slow
     - 0.254 ns
     - 0.257 ns

The clock tree by branch, from the same runs:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Clock branch, sign-off mW (cells)
     - C
     - C1
   * - root
     - 14.59 (926)
     - 10.07 (531)
   * - SRAM read-clock buffers
     - 0.10 (14)
     - 0.11 (18)
   * - ``u_config.u_active_gate``
     - no such gate
     - 0.00 (22)
   * - ``u_config.u_pending_gate``
     - 0.00 (33)
     - 0.00 (20)
   * - ``u_extract.u_held_gate``
     - no such gate
     - 0.10 (17)
   * - ``u_extract.u_queue_gate``
     - no such gate
     - 0.01 (14)
   * - ``u_extract.u_run_gate``
     - no such gate
     - 0.15 (17)
   * - ``u_fetch.g_lane[0].u_lane.u_clock_gate``
     - 0.19 (25)
     - 0.13 (18)
   * - ``u_fetch.g_lane[1].u_lane.u_clock_gate``
     - 0.17 (27)
     - 0.13 (18)
   * - ``u_fetch.g_lane[2].u_lane.u_clock_gate``
     - 0.18 (26)
     - 0.13 (18)
   * - ``u_fetch.g_lane[3].u_lane.u_clock_gate``
     - 0.16 (23)
     - 0.14 (19)
   * - ``u_fetch.u_engine.u_request_gate``
     - no such gate
     - 0.43 (56)
   * - ``u_fetch.u_line_buffer.u_window_gate``
     - no such gate
     - 0.30 (39)
   * - ``u_out_fifo.u_front_gate``
     - no such gate
     - 0.01 (15)
   * - ``u_out_fifo.u_second_gate``
     - no such gate
     - 0.00 (22)
   * - ``u_ridge.u_clock_gate``
     - 2.07 (312)
     - 1.67 (212)
   * - ``u_row_setup.u_setup_gate``
     - 0.14 (108)
     - 0.11 (74)
   * - ``u_stream_rx.u_beat_gate``
     - no such gate
     - 0.06 (16)
   * - ``u_stream_rx.u_shadow_gate``
     - no such gate
     - 0.00 (17)
   * - ``u_stream_rx.u_write_gate``
     - no such gate
     - 0.03 (7)
   * - ``u_threshold.u_compare_gate``
     - no such gate
     - 0.21 (30)
   * - ``u_threshold.u_first_gate``
     - no such gate
     - 0.00 (13)
   * - ``u_threshold.u_group_gate``
     - no such gate
     - 0.24 (41)

C1 adds 166 synthesized cells (the 14 gates, the three new registers and
their enable logic) but ends with 1,462 um2 less cell area than C, because
its tree has 259 fewer buffers. Its hold buffers are 1.36% of the cell area
(918 buffers, 9,306 um2), against 1.17% in C, since the read clocks moved
later take hold from the macros' address pins.

C1's tree is later than C's by about 0.25 ns, because its leaves are
fewer and reach further, and the gated branches arrive within 0.08 ns of
the free root's mean. The gates' enable duty on the workload, from
sign-off's activity with ``scripts/gate_duty.py``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Gate
     - Duty
     - In C
   * - ``u_extract.u_held_gate``, ``u_threshold.u_compare_gate``,
       ``u_threshold.u_group_gate``
     - 38.15%
     -
   * - ``u_extract.u_run_gate``
     - 48.62%
     -
   * - ``u_fetch.u_engine.u_request_gate``
     - 49.24%
     -
   * - ``u_fetch.u_line_buffer.u_window_gate``
     - 47.69%
     -
   * - ``u_stream_rx.u_beat_gate``, ``u_stream_rx.u_write_gate``
     - 24.34%, 24.18%
     -
   * - ``u_extract.u_queue_gate``, ``u_out_fifo.u_front_gate``
     - 1.28%
     -
   * - ``u_threshold.u_first_gate``, ``u_stream_rx.u_shadow_gate``
     - 0.38%, 0.16%
     -
   * - ``u_config.u_active_gate``, ``u_out_fifo.u_second_gate``
     - 0.00%
     -
   * - ``u_ridge.u_clock_gate``, lane gates
     - 49.46%, 49.03%
     - the same
   * - ``u_row_setup.u_setup_gate``
     - 9.88%
     - the same
   * - ``u_config.u_pending_gate``
     - 0.00%
     - the same

By unit, in sign-off's figures, C1 saves most in the line buffer (14.96 to
11.83 mW), the stream receiver (4.77 to 2.50 mW), the configuration (1.31
to 0.15 mW), the threshold (3.62 to 2.36 mW), extraction (2.86 to 1.82 mW)
and the output FIFO (2.06 to 0.96 mW). The ridge filter and the lanes,
gated already in C, are unchanged.

What was not run
================

* The figures above are for the workload. The frame's are in
  ``tests/power/README.rst``.
* The read-clock stage is not proved to converge. It converged on C1 in
  two passes and failed on attempt 1's layout, and a change to C1's
  placement or tree could need a fourth pass or a different tap.
* Bank 1's and bank 3's leads start 6 and 7 ps inside the window's early
  end, and setup is met by 0.0118 ns on C's point-port path.
