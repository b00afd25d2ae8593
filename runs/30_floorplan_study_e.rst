=========================================
30: Revision E, floorplan study
=========================================

Revision E keeps D's slot, pins, column of four facing pairs and FIFO pair,
and replaces the row-table pair by one RM_IHPSG13_1P_512x32 (416.64 x
191.34 um) and the background pair by one RM_IHPSG13_1P_512x64 (784.48 x
191.34 um). The two macros were placed again in two arrangements, each laid
out with E's synthesized netlist (``eco/e.patch`` as committed in 4f383bb)
from the floorplan to global route, and judged by the traffic census of
run record 27.

Arrangements
============

East (``E_FLOORPLAN=slot_east``)
    The row table on the north edge against the column, two halos east of
    it, where D's row-table pair stood, pins down. The background macro on
    the FIFO pair at the east edge, two halos above it, pins up.
North (``E_FLOORPLAN=slot_north``, chosen)
    The background macro in the north-east corner, pins down. The row
    table on the FIFO pair at the east edge, two halos above it, pins up.

Both touch other macros only by their halos, so neither has a street with
rows. Run 30a is the east arrangement and 30b the north one, each built to
``6_groute`` with four threads side by side (``make groute-e
E_FLOORPLAN=... FLOW_E=...``), by the flow as it stood before the fixes of
the review below. Setup and hold are the flow's estimate at global route,
at the slow corner for setup and both corners for hold. Connections across
a macro come from ``scripts/stack_traffic.py --all-macros``, the
congestion entries from ``scripts/congestion_regions.py``, utilization from
``scripts/floorplan_check.py --revision E`` over each region's own rows,
and the worst slew from the timer's slew report at global route.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 30a east
     - 30b north
     - D (run 27a)
   * - Placed setup, TNS (ns)
     - -0.31, -7.23
     - -0.13, -4.97
     - -0.35, -6.77
   * - Setup, hold after the tree (ns)
     - -0.53, +0.02
     - -0.26, +0.02
     - -0.14, +0.04
   * - Global-route setup, hold, TNS (ns)
     - -1.28, +0.04, -6.29
     - +0.03, +0.02, 0.00
     - -0.45, +0.02, -5.04
   * - Edges over the adjusted capacity, first route
     - 86 (100 tracks)
     - 37 (37 tracks)
     - 113 (129 tracks)
   * - Edges over the tracks detailed routing can fill
     - 0
     - 0
     - 0
   * - Congestion entries: channels, over macros, elsewhere
     - 26, 146, 91
     - 10, 7, 26
     - 20, 150, 103
   * - Worst slew at global route (ns)
     - 1.13
     - 0.87
     - 0.96
   * - Connections across a macro
     - 233 (write path 53, capture to lanes 50, read address 33,
       scan-enable tree 13, reset tree 11, clock 9, scan 2, other 62)
     - 21 (scan-enable tree 5, reset tree 4, clock 3, other 9)
     - 0 across a bank (banks alone counted)
   * - Utilization after placement: total, open area, north band (%)
     - 71.1, 51.4, 49.4
     - 71.1, 51.4, 49.0
     - 73.5
   * - Channel ends (60 um past each channel), after placement (%)
     - 72.5, 82.4, 82.0, 98.4 (116 um2 of rows)
     - 71.2, 83.6, 76.6, 63.1
     - 80.1 to 87.4
   * - Read-clock leads at the tree stage
     - 10 of 10 inside 0.15 to 0.40 ns
     - 10 of 10
     - 14 of 14

East fails at its cause: the row table stands across the east end of the
fourth line-buffer channel (1,135.86 to 1,175.99 um), whose 145 to 181 nets
must leave over the table or through the 8 um between the halos. The worst
path at global route runs from the stream receiver's write data
``lb_wr_data[1]`` to bank 7's ``A_DIN[1]`` (-1.28 ns), and the first 12
paths all go into or out of that corner. The floorplan check's channel-end
rule fails it at the floorplan (116 um2 of rows in the 60 um past the end,
less than half). North leaves every channel end open, keeps the row table's
21 read bits and the background's 64 on the short side of their units, and
is within 0.03 ns of closing at global route.

Neither arrangement met the pocket rule at the channel ends, which were 63%
to 98% full; the fix is in run record 31. The 21 connections that cross a
macro in 30b are tree branches and a few repaired nets beside the macros'
corners, not buses; the scan-enable leaves were rebuilt after this study
(run record 31).

Congestion maps of the first global route (macros grey, line-buffer fences
blue, congested edges red): ``30_east_congestion.png`` and
``30_north_congestion.png``. Layout pictures at global route:
``30_east.png`` and ``30_north.png``.

Review
======

The chosen floorplan was then read once by a reviewer with no part in it,
against the requirements and the specification. Its four findings are rows
E9 to E12 of the design review. A trial of the north arrangement (run 31a
in run record 31) had already been routed to the end before the review; the
layout of the release was routed only after the review's fixes.
