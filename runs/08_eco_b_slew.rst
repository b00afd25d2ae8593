===================================
08: revision B slew at its cause
===================================

Revision B's ECO in run 06 left 26 pins over the 0.8 ns slew limit at the
slow corner, worst 1.78 ns at ``load_slew13656/A``. This run found two
causes, fixed the first in the ECO's timing and worked round the second as
far as the ECO's freedom allows. Revision B is still not signed off, and the
miss stays in ``signoff/pending``.

Extraction
==========

The repair rounds timed the layout on the router's own extraction, read at
both corners from one file. Two settings made it optimistic. The platform's
wire settings give the cut layers a tenth of the technology LEF's
resistance (2 ohm for Via1 to Via4, against 20), and sign-off reads the
rules' capacitance 12% up at the slow corner and 12% down at the fast one
(its parasitics files carry ``*C_UNIT 1.12 PF`` and ``0.88 PF``). The
extraction itself agrees with OpenROAD's once both are set.
``lmd_extract_spef`` in ``flow/common.tcl`` now restores the LEF's via
resistance and writes one copy of the extraction for each corner.

Six nets of run 06's revision B, timed in one session three ways (slow
corner, slew at the load in ns, net capacitance in fF):

.. list-table::
   :header-rows: 1

   * - Load pin
     - Router, as run 06
     - LEF vias
     - Sign-off's files
   * - ``load_slew13656/A``
     - 1.416 (397 fF)
     - 1.610 (397 fF)
     - 1.784 (441 fF)
   * - ``load_slew13555/A``
     - 1.165
     - 1.168
     - 1.296
   * - ``rebuffer3955/A``
     - 0.939
     - 0.962
     - 1.048
   * - ``load_slew13676/A``
     - 0.380
     - 0.917
     - 1.015
   * - ``load_slew13229/A``
     - 0.527
     - 0.804
     - 0.900

With the corner scaling as well, ``scripts/slew_nets.tcl`` sets the flow's
figures beside sign-off's own parasitics files of the same layout. On the
ten worst pins of the revision B that this run made, the capacitance agrees
within 2.6% and the slew within 0.03 ns:

::

    Pin                   Driver    Fanout  Length  Cap flow fF  Cap s/o fF  Diff  Slew flow  Slew s/o
    load_slew11996/A      sdfrbp_1       1   905.8        177.5       177.4  0.0%      1.138     1.139
    rebuffer4871/A        buf_1          1   760.1        175.5       173.5  1.2%      1.118     1.106
    rebuffer4834/A        sdfrbp_1       3   822.6        170.8       166.5  2.6%      1.084     1.058
    load_slew12567/A      buf_16         1  3786.7        456.0       451.0  1.1%      1.036     1.026
    tree_0_11320/A        buf_16         8  2821.5        451.4       443.1  1.9%      0.903     0.891
    load_slew13420/A      inv_16         1  3687.4        459.5       451.0  1.9%      0.870     0.856
    Largest capacitance difference 2.6% (within 5.0% passes)

The script fails when the difference passes 5%. Given revision A's layout
with sign-off's parasitics of revision B's, it failed with 5.6%.

Nets across the SRAM stack
==========================

The worst net of run 06 runs from ``load_slew13655`` at (1228, 1223) to
``load_slew13656`` at (1232, 414), straight across the east column of the
line-buffer stack, 809 um apart. The ECO's repair had split an existing
net by a buffer at each end, which leaves the whole crossing on one
``buf_2``. The incremental route found the stack's tracks taken (73 nets
left an overflow of 344) and took the new net north to the die's edge,
east along it and back: 4 mm of wire, 441 fF. The routed nets of revision
A that cross the stack are 800 to 900 um long and give 0.82 to 1.14 ns with
the drivers they have.

Attempts
========

Each was judged by sign-off's electrical, slack and frozen checks of the
layout that it made, and has a row in the runs table (08a to 08g). Revision A's figures are its own sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 14 16

   * - Attempt
     - Pins over 0.8 ns, worst (ns)
     - Resized or moved
     - Setup (ns)
     - Result
   * - Run 06, one repair round (before)
     - 26, 1.78
     - 59
     - +0.487
     - replaced
   * - LEF vias and RC corners in revision A's whole flow, estimates too
     - A fails its 1.2 ns limit (1.276)
     -
     - A +0.340
     - dropped
   * - That, with slew repaired again on the global routes after each
       incremental route, and tree levels of four loads above the leaves
     - A fails (1.47, flow)
     -
     - A +0.08 (flow)
     - dropped
   * - That, with chains of buffers every 300 um on the line from driver to
       load, moved off macros
     - A fails (1.421)
     -
     - A +0.061
     - dropped
   * - Revision A unchanged, the ECO timed on the corrected extraction
     - 29, 1.756
     - over 228
     - +0.170
     - dropped
   * - That, with long nets over the target kept from the repair and their
       drivers sized up, and the clock tree locked (kept)
     - 24, 1.137
     - 260
     - +0.487
     - kept
   * - That, with a buffer on each net's own wire or, where the wire runs
       over the stack, in the stack's nearest channel
     - worse, 1.31 (flow)
     -
     - +0.15 (flow)
     - dropped
   * - Kept nets restricted to those whose driver can grow
     - 21, 1.555
     - 287
     - +0.405
     - dropped
   * - Kept nets restricted to those whose box from driver to load covers
       a macro
     - 20, 1.604
     - 259
     - +0.487
     - dropped

The kept ECO keeps the repair off 69 long nets and sizes up 51 of their
drivers. The last attempt freed one net that crosses no macro, and the
repair's split of it was again routed the long way (1.604 ns). A split net's buffer in a channel of the stack did not help,
because the incremental route again took both halves round the stack.

Sign-off of the kept ECO, from ``make eco-b`` at the commit of this record:

::

    PASS  slack        36 of 36 items passed
    PASS  frozen       6 of 6 items passed
    OPEN  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 24 pins over; worst load_slew11996/A 1.137 ns (at most 0.8)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst load_slew12567/A 0.8835 ns (at most 0.8)
    figures: setup_slack_ns=0.48743 hold_slack_ns=0.042934 eco_changed_cells=260

The ECO adds 309 cells, against 1,500.

What is left
============

The 24 pins are of three kinds. Scan flops drive crossing nets of 800 to
900 um, and their family has no larger size that the flow may use. Nets
that revision A's own repair split across the stack run 3.4 to 3.8 mm
round it, already on ``buf_16`` or ``inv_16``. The upper nets of the reset
tree reach 2.8 mm with eight loads. Each wants a repeater inside the stack,
in the channels between its banks, placed and routed with revision A. That
changes revision A's layout and is outside what the ECO may do.

Only the kept ECO was taken through a whole sign-off run. The other
attempts were judged on timing and electrical checks, or on the flow's own
report where the table says so.
