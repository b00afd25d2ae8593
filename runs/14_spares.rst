==============================
14: Spare cells in the base
==============================

This first population was replaced after review (design review G1 and G2)
by the one of run record 15. Revision A was laid out again from release
1.1's scripts with the spare
population of the plan (section Spare cells) added after the first global
placement, and revision B's timing ECO was redone on it with the same
scripts. Sign-off was run on the timing, electrical, structure and placement
checks of A and the timing, electrical, structure and frozen checks of B.

.. code-block:: text

   spares: 25277 logic cells, 19 clusters of 28
   spares: cluster block 50.88 x 22.68 um
   spares: 1064 cells placed, ties included
   spares: farthest logic cell 285 um from a cluster, 217 um in the line-buffer channels

.. image:: 14_spares.png
   :width: 480

The picture shows the macros and the spare clusters alone. The clusters lie
in the open logic area east of the line-buffer stack and around the
background and FIFO pairs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.1 (run 12)
     - With spares (run 14)
   * - A setup slack, slow
     - +0.543 ns
     - +0.594 ns
   * - A hold slack
     - +0.073 ns
     - +0.067 ns
   * - A cell area
     - 652,876 um2
     - 668,050 um2
   * - B setup slack, slow
     - +0.543 ns
     - +0.593 ns
   * - B hold slack over 60 ps
     - +0.070 ns
     - +0.049 ns
   * - B cells added, resized or moved
     - 78, 6
     - 71, 8
   * - Line-buffer read clock ahead, slow (A)
     - 0.047 to 0.335 ns
     - 0.099 to 0.391 ns

The spares add 14,690 um2 of cells (2.2%), ties included. The structure
check found nothing to list for them: it takes ``spare_`` instances as
spares, and an allowance for ``constant_output`` on ``spare_*`` failed as
one that matches no finding, so none is kept. The first try left the spare
flops' clock pins open, because the script connected only pins of signal
use and the LEF gives ``CLK`` clock use. The structure check reported 76
undriven clock pins, and the script now connects every input but supplies.

Hold slack is lower in both revisions. Revision A's flow repairs hold to
50 ps past its margin in the tree stage and revision B's ECO to 20 ps past
60 ps, and the worst endpoint left above those targets moves with every
new placement. The power grid and the read-clock budget were not changed
in this run, and power, IR drop and the decks were not run.
