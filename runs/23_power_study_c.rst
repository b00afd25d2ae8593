===============================
23: Power study of revision C
===============================

This study measures where revision C spends its power on the testbench
workload and estimates what clock gating and fewer macro reads could
recover. Nothing in the design or the flow was changed. All figures are at
the typical corner (1.20 V, 25 C) and 160 MHz.

The inputs are release 1.3's routed layout of C (``flow_c/8_final.def`` in
that release's build folder), sign-off's power run of ``lmd_c`` in the same
release (``report.json``, ``power/instances.tsv`` and the activity that it
applied, ``activity/activity.tcl``, from the workload run without cell
delays), and C's patched sources of that release. ``make power-study-c``
ran as follows, with ``REL`` standing for release 1.3's build folder, and
wrote ``build/h-power/reports/power_c`` in 22 s::

    make power-study-c BUILD=build/h-power THREADS=4 \
        POWER_C_DEF=$REL/flow_c/8_final.def POWER_C_SIGNOFF=$REL/signoff/rel-lmd_c \
        POWER_C_SOURCES=$REL/src_c

``scripts/power_units.tcl`` reads the DEF with the kit's typical Liberty,
extracts it with the flow's own ``lmd_extract_spef``, sets every pin's
density and duty from the activity file by name, and writes each instance's
power, the clock network traced from ``clk`` through buffers and clock
gates, and every net's driver and loads. ``scripts/power_units.py`` puts
each instance in a unit by its hierarchy (buffers, ties and repair cells by
the unit of most of their loads), groups sign-off's ``instances.tsv`` the
same way, and writes the tables below (``power_units.rst``, ``units.tsv``,
``registers.tsv``). A harness of its own (``tests/power``) is bound into the
RTL, reads signals only, and counts macro reads and cycle classes while the
unchanged testbench runs ``+test=workload``. That run ended ``BENCH PASS``
with 4,111 records in 322,149 cycles, as sign-off's did.

Power by group and unit
=======================

Sign-off's instance figures, grouped by the script, give its report's four
groups to 0.01 mW, and every pin of the 139,850 was annotated in both runs.

=============  ===========  ========  ==========
Group (mW)     Flow         Sign-off  Difference
=============  ===========  ========  ==========
Clock tree     17.85        17.61     +0.24
Sequential     22.81        30.54     -7.73
Macros         9.64         9.64      0.00
Combinational  7.59         7.55      +0.04
Total          57.90        65.35     -7.45
=============  ===========  ========  ==========

The flow reads 7.45 mW (11.4%) under sign-off, and almost all of it is in
the scan flops. The cause was narrowed down by changing one input at a
time:

===========================================================  ========  ===============
Run of ``scripts/power_units.tcl``                           Total mW  Flops, internal
===========================================================  ========  ===============
Router's timer, flow's extraction, kit Liberty               57.90     21.28
Router's timer, sign-off's parasitics                        57.56     21.27
Router's timer, sign-off's parasitics and platform Liberty   57.57     21.27
OpenROAD 26Q2, sign-off's parasitics, kit Liberty            65.71     28.89
Sign-off                                                     65.35     29.03
===========================================================  ========  ===============

With sign-off's parasitics the router's timer gives sign-off's switching
power exactly (13.97 mW), so extraction accounts for only 0.34 mW. The
standard-cell Liberty that sign-off reads (the platform's copy) differs from
the kit's in table digits only. OpenROAD running the same script agrees with
sign-off on every flop to within 0.5%. The gap is therefore the router's
timer, which gives each ``sg13g2_sdfrbp_1`` clocked at the full rate about
3.45 uW less internal power (an idle spare flop is 3.85 uW there, 7.30 uW in
OpenROAD and 7.31 uW in sign-off). It was not traced below the cell. The
per-unit figures of the flow therefore under-read every register, and the
estimates further down use sign-off's instance figures.

===========================  =========  =========  ============  ======  ======
Unit (mW)                    Instances  Cells      Cells         Macros  Total
                                        (flow)     (sign-off)            (sign-off)
===========================  =========  =========  ============  ======  ======
Line buffer                  2,886      4.74       5.73          9.23    14.96
Stream receiver              1,820      3.95       4.77          0       4.77
Configuration                1,112      0.52       0.93          0.38    1.31
Row setup and reciprocal     3,858      0.62       0.77          0       0.77
Fetch engine                 2,306      3.21       3.86          0       3.86
Lane 0                       1,762      0.73       0.81          0       0.81
Lane 1                       2,025      0.86       0.95          0       0.95
Lane 2                       1,758      0.70       0.79          0       0.79
Lane 3                       1,736      0.71       0.80          0       0.80
Ridge filter                 7,713      8.40       9.63          0       9.63
Threshold                    2,545      2.66       3.62          0       3.62
Extraction                   2,169      1.74       2.86          0       2.86
Output FIFO                  2,379      1.31       2.03          0.03    2.06
Reset synchronizers          15         0.01       0.03          0       0.03
Reset and scan-enable trees  1,552      0.00       0.00          0       0.00
Spare cells                  1,096      0.26       0.51          0       0.51
Clock tree                   1,494      17.85      17.61         0       17.61
===========================  =========  =========  ============  ======  ======

The macro figures are the same in both runs. The 119,477 fill, tap,
decap and antenna cells sum to zero.

========================================  =====  ==========  ==============
Clock tree branch                         Cells  Flow (mW)   Sign-off (mW)
========================================  =====  ==========  ==============
Root (ungated, 756 leaf buffers)          926    14.79       14.59
SRAM read-clock buffers                   14     0.10        0.10
Pending configuration gate                33     0.00        0.00
Lane 0 gate                               25     0.19        0.19
Lane 1 gate                               27     0.17        0.17
Lane 2 gate                               26     0.18        0.18
Lane 3 gate                               23     0.17        0.16
Ridge filter gate                         312    2.11        2.07
Row setup gate                            108    0.14        0.14
========================================  =====  ==========  ==============

The root's 2,892 sinks take 14.59 mW, of which the leaf buffers are
10.13 mW (3.5 uW a sink) and the trunk 4.46 mW.

Registers and macros
====================

Each flop's clock pin was traced to a clock gate or to the root
(``registers.tsv``). The change share is the Q pin's transitions per
second over the 160 M rising edges per second, so it counts changes of
value, and a load of an equal value does not show.

========================  =====  =====  ==============  ==============  =========  ===============
Unit                      Flops  Gated  Change share,   Change share,   Under 1%   Ungated flops,
                                        ungated (%)     gated (%)                  sign-off (mW)
========================  =====  =====  ==============  ==============  =========  ===============
Line buffer               514    0      8.2                             130        3.82
Stream receiver           315    0      14.2                            202        2.93
Configuration             232    110    0.0             0.0             232        0.84
Row setup and reciprocal  433    390    0.5             2.0             253        0.23
Fetch engine              487    0      10.9                            164        3.47
Lane 0 to 3 (each)        91     91                     9.7 to 10.1     30 to 32   0
Ridge filter              1,353  1,353                  15.2            139        0
Threshold                 550    0      5.3                             357        3.51
Extraction                415    0      2.4                             243        2.76
Output FIFO               356    0      0.4                             335        1.98
Reset synchronizers       4      0      0.0                             4          0.03
Spare flops               72     0      0.0                             72         0.51
========================  =====  =====  ==============  ==============  =========  ===============

The 2,878 ungated flops take 20.08 mW, 7.0 uW each, close to an idle
flop's 7.31 uW, so nearly all of it is clock power. The largest ungated
groups are the line buffer's 256 capture and 256 window registers
(3.81 mW, 8.3%), the fetch engine's lane sums and request delay line
(420 flops, 3.06 mW, 7 to 19%), the threshold's background words
(``stored_word``, ``row_word``, ``update_level``: 256 flops, 1.39 mW, no
change at all) and the output FIFO's 64-bit words (0.3%).

The macro enables are active high (``A_MEN``, ``A_WEN``, ``A_REN``,
``B_MEN``, ``B_REN`` in the kit's Liberty, whose read and write energies
sit under the ``A_MEN & A_REN`` and ``A_MEN & A_WEN`` conditions). Reads
and writes per cycle are the duty of the read and write enable pins in
sign-off's activity. The used share comes from the harness. A line-buffer
read counts as used when an issued lane selects a byte of its word, with
its inside flag set, three cycles later in the tap registers. A row-table
read is used when it ends in the row's go or skip rather than a fresh read,
a background read when a row's first group takes it, and a FIFO read when
its record is taken at the port.

=====================  ===========  ===========  ==========  =========  =============
Macros                 Reads/cycle  Writes/cyc.  Reads       Used       Sign-off (mW)
=====================  ===========  ===========  ==========  =========  =============
Line-buffer bank (x8)  0.476        0.030        1,226,672   71.0%      1.15 each
Row table (x2)         0.0018       0.0008       1,179       86.9%      0.19 each
Background (x2)        0.0007       0.0016       480         100%       0.001 each
Output FIFO (x2)       0.0128       0.0128       4,114       100%       0.016 each
=====================  ===========  ===========  ==========  =========  =============

All eight banks read in every busy cycle with a word group in the image
(7.78 reads a busy cycle), and 29% of those words reach no lane. The row
table's unused reads are the set-ups repeated while a row waits for its
lines. The row-table macros draw 0.19 mW each with almost no access,
because their data pins follow ``beat_data_q`` of the stream receiver,
which changes in 44% of cycles.

Workload and a 1080p60 frame
============================

The harness counted 322,144 cycles after reset: 78,407 with a pixel beat,
157,696 with the fetch engine busy (a row in flight) and none with both,
in 960 rows (164 cycles a row). A 1080p60 frame is 1,125 lines of 2,000
cycles. Its 1,080 x 480 beats and 512 rows of 164 cycles (the workload's
mix of modes) give the shares below.

========================  ========  ============
Share of cycles           Workload  1080p60 frame
========================  ========  ============
Pixel beats               24.3%     23.0%
Rows in flight            49.0%     3.7%
Neither                   26.7%     73.2%
========================  ========  ============

The workload packs 80 lines with eight far rows a line, so rows are in
flight 13 times as often as in a real frame. Sign-off's 65.35 mW splits
into three classes. Root tree, read-clock buffers, ungated flops, trees,
spares and leakage run every cycle (34.79 mW). The gated branches, the
ridge filter, lanes, fetch, threshold and extraction logic and the macro
reads follow the rows (28.24 mW). The stream receiver, configuration and
the row table follow the pixel stream (2.32 mW). Scaling each class by its
share gives an estimate of 34.79 + 28.24 x 0.076 + 2.32 x 0.947 =
39.2 mW on a 1080p60 frame, of which 89% is clock power paid every cycle.
Note that the testbench changes ``pix_data`` in blanking too (0.5
transitions a cycle on each bit over the whole run), so the pixel class
depends on what the camera drives between beats.

Candidates
==========

Each candidate gates registers whose loads in the gated cycles are equal
values or are never used, so the ports stay cycle for cycle. Each needs a
proof of that before it is taken (the locked testbench, and equivalence
against C with the registers paired). A gated register is taken to cost its
present sign-off power times its enable's duty, and so is its share of the
leaf buffers (3.5 uW a sink). Enables that follow rows take 52% on the
workload (49% busy and a pipeline tail of about 3%) and 4% on the 1080p60
frame. A clock gate (``sg13g2_slgcp_1``) is 30.8 um2 and an enable flop
68.9 um2. These are estimates, not results.

==  =====================================================  ========  =======  =================  ======
#   Change                                                 Workload  1080p60  Cost               Risk
                                                           (mW)      (mW)
==  =====================================================  ========  =======  =================  ======
1   Gate the active configuration (122 flops) by the swap  1.27      1.27     1 gate, 31 um2     low
2   Gate the packet shadow and check words (116 flops)     1.22      1.22     1 gate, 31 um2     low
3   Gate ``beat_data_q`` and ``lb_wr_data`` (64 flops)     0.82      0.84     1 gate, 31 um2     low
    by the registered valid
4   Gate ``row_word`` and ``update_level`` (128 flops)     1.15      1.15     2 gates, 62 um2    low
5   Gate the threshold and extraction datapath (about      3.57      6.71     4 gates, about     medium
    670 flops) by the group valid pipeline                                    10 cells, 230 um2
6   Gate the fetch engine's lane sums and request delay    2.17      4.35     2 gates, about     medium
    line (420 flops) by busy or any request in flight                         6 cells, 120 um2
7   Gate the line buffer's window registers (256 flops)    1.46      2.69     1 gate, 2 flops,   medium
    by a read two cycles before                                               170 um2
8   Gate the output FIFO's kept words (192 flops)          1.68      1.68     3 gates, 100 um2   medium
9   Read only the banks whose word a lane selects          2.67      0.20     about 60 cells,    medium
                                                                              600 um2
10  Gate the macro capture registers (line buffer 256,     3.17      4.41     10 gates, 400 um2  high
    background 128, FIFO 64)
11  Cut gates 1 to 8 at the trunk rather than the leaves   1.5       2.8      none more          high
==  =====================================================  ========  =======  =================  ======

Items 1 to 4 have enables that are already registered and gate no path of
C's closure. In item 3 the pixel input register itself stays ungated, and
holding ``beat_data_q`` should also quiet the row table's data pins (up to
0.38 mW more). Items 5 to 8 move about 1,500 flops into gated branches,
which the tree builder must balance against the free ones (270 to 330 ps
apart on this kit), with setup at +0.032 ns and hold at +0.035 ns today.
In item 6 ``read_address`` drives the banks' addresses, and a later clock
there shortens that path to the early-clocked macros, so it may have to
stay free. In item 8 the head and the 65 registers that drive the port stay
free, so ``pt_ready``'s path and the port register skew keep their
figures. Item 9 adds logic ahead of the registered read enables only. It
pays on the workload but hardly on real video. Item 10 moves the clock of
registers that must stay 0.15 to 0.40 ns behind their macro's (the plan,
section Revision C), and item 11 enlarges the gated branches further,
which puts the read-clock windows and fast-corner hold at risk.

Items 1 to 9 are worth doing. Together they would save about 16.0 mW on
the workload (65.35 to about 49.3 mW, 25%) and about 20.1 mW on a 1080p60
frame (39.2 to about 19.0 mW, 51%), for about 15 clock gates, 10 flops and
80 gates, near 2,000 um2 (0.3% of C's 688,044 um2 of cells). Items 10 and
11 would add about 4.7 and 7.2 mW at the risks given. Every item is an RTL
change, so it needs a patch of its own and a new layout.

The scan and reset trees cost area, not power. The reset and scan-enable
trees are 1,552 buffers and 26,516 um2 and draw 0.7 uW, because ``rst_n``
and ``scan_en`` do not move in functional mode. The scan flop itself
(68.9 um2 against 52.6 um2 for ``sg13g2_dfrbp_1``) is required by full scan
and was not studied.

Failures and gaps
=================

The scripts stop with a message and a non-zero exit on bad input. These
runs show it (``build/h-power/bad``)::

    make power-study-c ... POWER_C_DEF=build/h-power/no_such.def
    power_units: FAIL build/h-power/no_such.def is missing

    make power-study-c ... POWER_C_ACTIVITY=build/h-power/bad/activity_bad.tcl
    power_units: FAIL activity line 101 is not an entry: set ::so::activity(u_fetch.busy.Q) 0.3

    python3 scripts/power_units.py build/h-power/bad/flow_unassigned ...   (nets.tsv emptied)
    power_units: FAIL 7670 instances are left without a unit, such as _1286_, _1287_, _1288_, _1289_, _1290_

    python3 scripts/power_units.py build/h-power/bad/flow_nan ...   (one total set to -nan)
    power_units: FAIL build/h-power/bad/flow_nan/instances.tsv: total_w of u_ridge.u_clock_gate.u_cell is not a number (-nan)

The following were not measured:

* The per-unit figures rest on one timer that under-reads the scan flops
  (above). Its cause inside the flop was not traced.
* Activity comes from a run without cell delays, so glitch power is left
  out, as in sign-off.
* A change share counts changes of Q, not loads. Loads of an equal value,
  which a gate saves as well, are not counted.
* The 1080p60 figure scales classes by cycle shares and assumes the
  workload's mix of row modes. It was not simulated.
* The used share of line-buffer reads ignores tap weights, so a tap taken
  with zero weight counts as used.
* No candidate was implemented, timed or proved. Enable duties beyond the
  fetch engine's busy share are estimates.
