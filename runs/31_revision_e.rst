==================================
31: Revision E, layout and closure
==================================

Revision E is laid out by ``make layout-e`` in the arrangement of run
record 30 (``slot_north``), with D's die and pins read from D's routed
DEF. The runs below used eight threads unless noted, each from the
floorplan, and each was judged at placement and global route before it
was routed. Sign-off figures are from ``signoff run signoff/lmd_e.toml``
on run 31c, whose layout is the one of commit 4f7b2af.

Runs
====

Placement trials
    Before the first full run, the channel ends were 69% to 91% full
    after placement, against the 60% rule. The channel-end spares moved
    from 30 to 100 um past the end, and the ends got a blockage of 50%
    density: as a soft blockage it cannot be written to DEF together with
    a density, and as a partial one the detailed placer took it as full
    and emptied the ends to 3%. Lifted after global placement, 50% left the
    lower pixel channel's end at 71% and 30% brought it under the rule.
31a
    The first full layout with E's rules, before the review of run record
    30 (30% at the channel ends). The capture groups held each bank's 32
    registers within 4 ps at the tree stage and its read clock 0.22 to
    0.24 ns ahead, and the post-route stage found nothing outside the
    window in its first pass. Sign-off: setup +0.057 ns, hold +0.076 ns,
    44.96 mW; LVS failed on three macros unlike their own GDS and DRC on
    4,695 markers inside the macros. The GDS merge read all five SRAM
    files of the kit, which share inner cell names with different content,
    so one macro's shapes were added to another's cells. The merge now
    reads only the SRAMs that the layout places; E's GDS of the same DEF
    then passed LVS, and D's GDS is unchanged by KLayout's comparison.
31b
    The review's fixes (design review, E9 to E12): the two-cycle capture
    registers no longer fixed at their macros' pins, the capture group's
    tap searched within 800 um and held within 0.15 ns of the tree's mean,
    the post-route stage a check for macros on a capture group. With the
    capture registers free, the lower pixel channel's end came to 60.7%.
31c
    20% at the channel ends: 19.4%, 58.5%, 48.1% and 15.0%. This is E's
    layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 31a
     - 31c
     - D (release 1.6)
   * - Placed setup, TNS (ns)
     - -0.31, -5.11
     - -0.16, -5.45
     - -0.35, -6.77
   * - Setup, hold after the tree (ns)
     - -0.27, +0.02
     - -0.71, +0.01
     - -0.14, +0.04
   * - Global-route setup, TNS (ns)
     - -0.04, -0.04
     - -0.54, -8.93
     - -0.45, -5.04
   * - Edges over the adjusted capacity, last global route
     - not kept
     - 45 (47 tracks), none over the tracks detailed routing can fill
     - not recorded
   * - Post-route, flow's estimate (ns)
     - +0.03, 0.00
     - -0.02, -0.10
     - 
   * - Post-route stage passes
     - 1, nothing outside the window
     - 1, nothing outside the window
     - 3, with D's four rules
   * - Sign-off setup, hold (ns)
     - +0.057, +0.076
     - +0.052, +0.061
     - +0.076, +0.046
   * - Power, bench workload (mW)
     - 44.96
     - 45.24
     - 50.65

The tree-stage setup of 31c (-0.71 ns) is the flow's estimate before the
repairs of the tree stage, which the later stages close; sign-off passes
at +0.052 ns on the point port's ``pt_ready`` into the output FIFO's head
registers, C1's and D's worst path, where the flow's own extraction reads
-0.002 ns.

Figures of run 31c
==================

From sign-off, ``scripts/clock_skew.tcl`` with revision E,
``scripts/floorplan_check.py --revision E`` and ``scripts/hold_share.py``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - E
     - D (release 1.6)
   * - Macros, area
     - 12, 1,192,489 um2
     - 14, 1,248,004 um2
   * - Utilization at the floorplan, final
     - 68.1%, 72.3%
     - 70.4%, 75.3%
   * - Regions after placement: open area, north band
     - 51.5%, 48.3% of their rows
     - 
   * - Channel ends after placement
     - 19.4%, 58.5%, 48.1%, 15.0%
     - 80.1% to 87.4%
   * - Logic cells, registers, placed cells
     - 26,238, 4,965, 37,185
     - C1's netlist, 38,484 placed cells
   * - Cell area, hold buffers
     - 668,723 um2, 780 hold buffers (1.19%)
     - 689,552 um2, 1,174 (1.81%)
   * - Buffers by kind (``scripts/cell_breakdown.py``)
     - 8,783, 100,186 um2 (15.0%): clock tree 978, reset tree 713,
       scan-enable tree 772, channel ends 657, ports 102, hold 780, repairs
       4,781
     - 9,971, 116,569 um2 (16.9%): clock tree 1,166, reset and scan-enable
       trees 1,561, channel ends 654, ports 104, SRAM inputs 3, hold 1,174,
       repairs 5,309
   * - Wire length by layer (um)
     - Metal1 98,738, Metal2 543,550, Metal3 870,181, Metal4 373,969,
       Metal5 356,295, TopMetal1 36,078; 2,278,811 in all
     - 
   * - Clock tree: insertion at the slow corner, clock-pin slew
     - 1.491 ns, 63.8 ps
     - 1.559 ns, 77.9 ps
   * - Read-clock leads, slow corner
     - 0.184 to 0.204 ns, ten two-port macros
     - 0.175 to 0.384 ns, 14 macros
   * - Capture spread per macro, slow corner
     - 2 to 14 ps (banks 0 to 7: 7, 11, 5, 6, 13, 7, 3, 14; FIFO 4, 2)
     - up to 0.28 ns on the routed tree
   * - Single-port clocks against the registers that launch their inputs
     - row table 0.052 to 0.140 ns, background 0.013 to 0.084 ns
     - 
   * - Two-cycle reads, slack over two cycles
     - row table 3.730 ns, background 4.335 ns
     - 
   * - Their input paths, slack over one cycle
     - row table 1.675 ns (``row_go`` to ``A_MEN``), background 1.396 ns
       (``skip_request`` to ``A_DIN``)
     - 
   * - Port-register skew
     - 0.275 ns
     - 0.327 ns
   * - Power by kind (mW)
     - internal 35.81, switching 9.42, leakage 0.01
     - 
   * - Power by group (mW)
     - clock tree 9.33, sequential 22.84, macros 7.98, combinational 5.09;
       45.24
     - 13.53, 23.54, 8.01, 5.58; 50.65
   * - Static IR drop
     - 0.09%
     - 0.09%
   * - Mutants, testbench alone
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20

The two-cycle read and input slacks were read by a short OpenSTA session
on E's final netlist with sign-off's slow parasitics and the project's
constraints (``find_timing_paths`` from each macro through its outputs,
and to its inputs), not by sign-off itself, which gives only the worst
path of each check.

The clock tree draws 4.2 mW less than D's. Its ungated root has 317
cells against 448 in D: each bank's 32 capture registers now hang on one
root and four leaves of their own, and the tree's leaves that they left
were taken out, while D's post-route rules had added and enlarged
read-clock buffers and leaves.

Not run or not seen
===================

* The rule of the skew script for single-port clocks was not seen to fail
  on a bad input: a layout with the background macro's clock moved onto
  the root net had no parasitics for the new connection, and the script
  stopped on that instead (which is a failure, not a pass).
* The table proof of ``tests/formal`` is undecided, as is the background
  proof in the edge reset model; see ``tests/formal/README.rst``.
