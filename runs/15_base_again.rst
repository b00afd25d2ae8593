=======================================
15: Base laid out again with the spares
=======================================

Revision A was laid out again after the review of the spare plan (design
review G1 and G2) and the grid fix beside the SRAMs (plan, section Routing
and power), and revision B's ECO was redone on it with the same script.
Each spare cluster now holds 30 cells in a mix that follows the logic's
classes, and one cluster stands at each line-buffer channel's east end.

.. code-block:: text

   spares: logic shares flop 18.9%, aoi21 28.3%, oai21 11.4%, nand2 14.7%, nor2 11.2%, xor2 6.0%, inv 9.5%, mux2 0.0%
   spares: mix of a cluster: 4 flop, 7 aoi21, 2 oai21, 3 nand2, 2 nor2, 2 xor2, 2 inv, 2 mux2, 4 buf, 2 delay
   spares: 25526 logic cells, 18 clusters of 30
   spares: farthest logic cell 314 um from a cluster, 726 um in the line-buffer channels

.. image:: 15_spares.png
   :width: 480

The grid builder's warning about rails beside five macros without a via up
is gone: the macros' grid now reaches 3 um above and below each macro, inside
the 4 um row cut, and the 58 via stacks that it refused are in. Sign-off
(working build, whole runs of ``lmd`` and ``lmd_b``) gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.1 (run 12)
     - This base (run 15)
   * - A setup slack, slow
     - +0.543 ns
     - +0.583 ns
   * - A hold slack
     - +0.073 ns
     - +0.068 ns
   * - A static drop, worst rail
     - 0.655% (``VDD``)
     - 0.082% (``VSS``)
   * - A power, bench workload
     - 52.96 mW
     - 53.34 mW
   * - A cell area
     - 652,876 um2
     - 673,050 um2
   * - A worst slew, slow (project slew check)
     - 0.637 ns
     - 0.614 ns
   * - B setup slack, slow
     - +0.543 ns
     - +0.585 ns
   * - B hold slack over 60 ps
     - +0.070 ns
     - +0.047 ns
   * - B cells added, resized or moved
     - 78, 6
     - 72, 8
   * - Line-buffer read clock ahead, slow (A)
     - 0.047 to 0.335 ns
     - 0.025 to 0.373 ns

The spares and their ties are 1,080 cells and 15,154 um2 (2.3% of the cell
area, the ties 3,919 um2). Power rose by 0.38 mW (0.7%), most of it in the
clock network, which now drives 72 spare flops; the spares' own share was
not measured apart. Both revisions keep SIGNOFF PASS at their own limits.

Hold slack is lower than release 1.1's in both revisions, by 5 ps in A and
23 ps in B. Revision A's flow repairs hold to 50 ps past its 40 ps margin in
the tree stage, and revision B's ECO repairs it to 20 ps past 60 ps; the
worst endpoint left above those targets moves with each new placement, and
both figures stay above their targets. The port registers' clock skew rose
from 0.078 to 0.236 ns at the slow corner (limit 0.5 ns), and the banks'
read clocks stay inside the plan's 0 to 0.4 ns. The record check failed in
the working run, as expected after a change of the layout, and the release
run renews the figures.
