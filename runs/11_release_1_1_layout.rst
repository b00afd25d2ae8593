=======================================
11: release 1.1 layout, both revisions
=======================================

Revision A laid out on the column floorplan of run record 10, after the
review's findings, with every stage timed on sign-off's RC corners, and
revision B made from it by the ECO script, unchanged since release 1.0.
This run is the working build of the release's files, from synthesis to
GDS at eight threads (1 minute for revision A, 15 seconds for revision B),
then both sign-off configurations and ``make project-checks``. The record
check fails in both sign-off runs only because the figures recorded in
``runs/signoff.csv`` are release 1.0's; the release run (record 12) records
this layout's.

Verdicts
========

::

    SIGNOFF FAIL lmd (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
            fail power_mw: 52.96, recorded as 51.501 (within 1.03)
            fail wire_length_um: 2.4401e+06, recorded as 3.3121e+06 (within 6.62e+04)
    SIGNOFF FAIL lmd_b (not signed off): 31 passed; failed: record; not applicable: levels, faults
            fail eco_changed_cells: 6, recorded as 260 (within 5.2)
            fail power_mw: 52.968, recorded as 51.597 (within 1.03)
            fail wire_length_um: 2.4407e+06, recorded as 3.3183e+06 (within 6.64e+04)

Revision B's electrical check passes at its 0.8 ns limit, so the pending
row that release 1.0 kept for it is removed (sign-off fails a row under
which nothing fails). Every project check passed:

::

    stack_traffic: done, strict checks pass   (placed, revision A, revision B)
    SCAN PASS                                 (revision A, 8 chains; revision B, revision A's order)
    XCHECK PASS                               (RTL, revision A's netlist, revision B's netlist)
    slew_nets: PASS                           (revision A and B: at most 7.7% over sign-off's capacitance,
                                               worst 0.637 ns at load_slew7016/A, target 0.8 ns)
    HOLD SHARE PASS                           (revision A 1.46%, revision B 1.55%)
    ECO RECORD PASS
    CLOCK SKEW PASS                           (revision A, revision B; read clocks 0.026 to 0.335 ns ahead)
    Verdict: EQUIVALENT (exit 0)              (revision B's netlist against revision A's)

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - Release 1.0 A
     - Revision A
     - Revision B
   * - Setup slack, slow corner (ns)
     - +0.486
     - +0.543
     - +0.543
   * - Hold slack, fast corner (ns)
     - +0.037
     - +0.073
     - +0.070
   * - Worst path
     - row-table read
     - ``pt_ready`` into the output FIFO
     - the same
   * - Worst slew at the slow corner (ns)
     - under 1.2 (not measured against 0.8)
     - 0.637 (slew check)
     - 0.637 (sign-off)
   * - Cell area (um2)
     - 657,410
     - 652,876
     - 653,453
   * - Placed cells
     - 37,012
     - 35,767
     - 35,845
   * - Wire length (um)
     - 3,312,100
     - 2,440,135
     - 2,440,703
   * - Power, typical (mW)
     - 51.5
     - 53.0
     - 53.0
   * - Static IR drop (worst rail)
     - 0.26%
     - 0.655%
     - 0.655%
   * - Mean clock arrival, slow (ns)
     - 1.818
     - 1.327
     - 1.327

Revision A keeps release 1.0's limits with more setup and hold slack. The
row-table read, 1.0's worst path, went through two sg13g2_buf_1 repeaters
between macros whose pins stood 437 um apart (+0.347 ns in a trial with the
row table side by side); with the two macros facing across a channel and
setup repaired to 0.3 ns of margin after routing it is no longer the worst.
Wire length fell by 26%, since no net detours round the stack, and power
rose by 2.8% with the channels' end buffers and the shorter, wider tree.
The IR drop rose from 0.26% to 0.66%, at the capture registers at the
channels' west ends; it stays within the 3% limit.

ECO record
==========

From ``build/reports/eco_record.rst`` of this run:

::

    Cells added                      78 (77 hold buffers, 1 slew buffers)    bound 1,500
    Cells resized                    4
    Cells moved                      2 (0 of them also resized)
    Resized plus moved               6                                       bound 300
    Hold-buffer share of cell area   1.55% (revision A 1.46%)                under 10%
    Macros moved, turned or changed  0 of 14
    Pins changed                     0 of 123

One net over 0.6 ns and 300 um was kept from the repair with its driver
sized up; no SRAM input needed a buffer of its own. Revision A's flow had
already repaired slew to 0.8 ns less its margins, so the ECO was spent on
hold, as the plan intended.

Clock tree
==========

``make clock-skew`` on the correlated extraction: insertion delay 1.196 to
1.544 ns at the slow corner over the flops (skew 0.348 ns), SRAM clock pins
1.148 to 1.451 ns. Each bank's read clock runs 0.047 to 0.335 ns ahead of its
32 capture registers at the slow corner, 0.034 to 0.210 ns at the typical one
and 0.026 to 0.135 ns at the fast one, within the plan's 0 to 0.4 ns; release
1.0's layout fails the same check, with banks up to 0.116 ns late. The full
tables are in ``doc/integration.rst``, section Clock.
