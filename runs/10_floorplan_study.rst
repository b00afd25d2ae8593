=====================================
10: line-buffer floorplan study
=====================================

Release 1.0 signed off revision A and left revision B open on slew: 24 pins
over B's 0.8 ns at the slow corner, on nets that cross the line-buffer stack
(run records 08 and 09). This study counted that traffic, laid out two
arrangements of the line buffer to global route, judged them, and chose the
one that the layout now uses.

Traffic on release 1.0
======================

``scripts/stack_traffic.py`` reads a layout and lists the driver-to-load
connections that cannot be drawn as either L-shape past the line-buffer
banks, by kind, with the kind taken from the first driver upstream and the
last loads downstream past buffers and inverters. On a routed layout it also
sums the wire that runs over the banks, and it counts the tracks of each
layer that cross the stack's box from edge to edge clear of the banks'
obstructions and pins and of the power grid. On revision A of release 1.0
(commit cdc1440, rebuilt; stack box 80.2 to 1,506.0 um by 426.6 to
1,214.5 um):

.. list-table::
   :header-rows: 1
   :widths: 28 14 10 16 14 18

   * - Kind
     - Connections across a bank
     - Nets
     - Length (um)
     - Longest (um)
     - Routed nets over banks (wire, um)
   * - scan
     - 39
     - 39
     - 13,733
     - 1,231
     - 65 (10,324)
   * - reset tree
     - 110
     - 35
     - 48,675
     - 1,524
     - 9 (2,332)
   * - scan-enable tree
     - 110
     - 34
     - 42,823
     - 1,388
     - 19 (3,808)
   * - write path
     - 209
     - 167
     - 82,951
     - 1,098
     - 115 (28,851)
   * - read address
     - 54
     - 53
     - 13,950
     - 930
     - 30 (4,933)
   * - capture to lanes
     - 455
     - 323
     - 181,487
     - 1,008
     - 115 (24,217)
   * - configuration
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock
     - 90
     - 31
     - 23,189
     - 893
     - 34 (7,102)
   * - other (fetch 132, row setup 68, stream receiver 27, 6 more)
     - 233
     - 214
     - 110,858
     - 1,159
     - 97 (25,612)

Of the 1,300 connections, 966 start or end on a buffer that repair inserted,
on nets that repair split. The longest unbuffered crossing is 1,524 um, a
reset-tree branch. The routed wire over the banks lies on Metal5
(18,948 um) and TopMetal1 (88,231 um).

Tracks that cross the stack's box from edge to edge, after the banks'
obstructions and the power grid: Metal1 377 and Metal3 567 west to east
(the channels and the gap between the pairs), Metal5 840 of 1,876, and 40 of
2,970 on Metal2 and Metal4 south to north (the 20 um gap between the
columns), TopMetal1 438 of 625. This is the budget that a floorplan keeping
the stack in the middle of the die has to meet.

Arrangements
============

Column (chosen)
    The eight banks as one column of four facing pairs against the west
    edge, back to back two halos apart. The four channels take what the
    core height leaves, (1,508.22 - 2 x 10 - 8 x 136.97 - 3 x 8) / 4 =
    92.11 um, and open east to the lanes. Nothing lies west of the column,
    so nothing has to cross it. The row table stands on the north edge east
    of the column, the background pair on the east edge between the FIFO
    pair and the north edge, the pixel pins at the two middle channels'
    west ends. Chosen to remove the traffic rather than to carry it.
Streets (``LMD_FLOORPLAN=streets``)
    Release 1.0's two columns of two pairs, with 72 um streets between the
    columns and between the pairs that keep placement rows for repeaters
    (72 um is what the background pair in the north-east corner leaves),
    no corridor on the west, and Metal5 supply stripes every 40 um over the
    macros instead of 20 um (one VDD stripe over each supply band of the
    banks). Chosen to carry the counted traffic through the stack.

Both arrangements use the same flow: every stage times on sign-off's RC
corners, repair keeps 20% slew margin against 0.8 ns and 400 um of wire
at most, scan is stitched through the channels' east ends, and the trees
group each channel's loads apart.

Runs
====

Each run is a clean build from floorplan to global route. Runs 10a and 10b
are trials of the study's working files before the channels' buffers were
written; 10c and 10d are commit 2c210fd built again (``LMD_FLOORPLAN`` column
and streets), and 10e is commit 64dff99. The flow's figures are at the slow corner for
setup and both corners for hold, on the corrected estimate. Edges counts
the global-routing edges over the adjusted capacity in the first global
route; none was over the tracks that detailed routing can fill.

.. list-table::
   :header-rows: 1
   :widths: 6 36 11 11 11 10 15

   * - Run
     - Change
     - Placed setup (ns)
     - Global-route setup, hold (ns)
     - Worst slew, global route (ns)
     - Edges
     - Connections across a bank, longest (um)
   * - 10a
     - Column, first trial
     - -19.74
     - -14.90, -0.01
     - 0.88
     - 1
     - not counted
   * - 10b
     - Streets, first trial
     - -0.36
     - -0.92, +0.01
     - 1.90
     - 685
     - not counted
   * - 10c
     - Column with buffers at the channels' ends and the pixel port
       buffers at the channels' west ends
     - +0.25
     - +0.18, +0.06
     - 0.64
     - 3
     - 15, 386 (write path)
   * - 10d
     - Streets with the same buffers
     - -0.04
     - -0.87, -0.03
     - 1.41
     - 423
     - 916, 1,472 (scan-enable tree)
   * - 10e
     - 10c after the review: no channel buffer on the clock, banks' read
       clocks one level up, tree spans at most 600 um, repeaters for the
       channel-end buffers kept outside, ties spread before repair
     - +0.27
     - +0.33, +0.07
     - 0.64
     - 2
     - 0

In 10a the first repair put write-data buffers into the channels, where
their fences could not hold them, and the legalizer set them outside and
back: one write-data bit went through 80 buffers (27.4 ns). Buffers fixed at
each channel's east end for the nets that enter it, buffers there for the
capture registers' loads outside (with a repeater halfway past 300 um) and
the pixel ports' buffers at their channel's west end mended it. Without the
pixel buffers, the pixel nets ran 700 um through a channel from an unbuffered
pin and repair stacked 20 buffers at the channel's mouth (-1.75 ns, a trial
between 10a and 10c).

The streets kept 916 crossings: scan (31), the trees (107), write and read
(215), capture to lanes (87), configuration (27), clock (13) and the rest
(248), and the tree branches across the stack were up to 1,472 um long.
The column arrangement left 15 write-path connections across a bank, from
repeaters that repair put into a channel next to its east end; run 10e
keeps them outside, and the count is zero.

Pictures of the placed layouts at global route (cells grey, macros green):
``runs/10_column.png`` and ``runs/10_streets.png``.

Choice
======

The column arrangement removes the traffic, where the streets only make
room for part of it: it has no connection across a bank, a placed setup of
+0.27 ns against -0.04 ns, 2 global-routing edges over the adjusted capacity
against 423, and a worst slew at global route of 0.64 ns against 1.41 ns. The cost is longer channels: each channel's write nets and read
data run up to 700 um inside it, which the buffers at its ends carry. Run
record 11 takes it to sign-off.

Review
======

The chosen arrangement was read by one reviewer who had no part in it,
against the statement of work and the plan (counted traffic, port edges,
data flow, the SRAM read path, clock and power), after the first trial of
it to GDS and before the release runs. Its four findings are F1 to F4 in
``doc/design_review.rst``; runs 10e and 11 answer them.
