=====================
Design review record
=====================

The plan was reviewed before design work by reviewers who had no part in it,
working from the statement of work and the plan alone. Findings R1 to R12
come from that review. Cases S1 to S5 come from a second review of the plan,
made by reading only. Findings F1 to F4 come from a review of release 1.1's
line-buffer floorplan by a reviewer who had no part in it, working from the
statement of work, the plan, the floorplan scripts and the traffic counts
(run record 10). Findings G1 to G6 come from a review of release 1.2's
spare-cell plan and revision B1's ECO plan by a reviewer who had no part in
them, working from the statement of work, the plan, the scripts and the
built layouts of the first trials (run records 14 and 16). Findings C1 to
C5 come from a review of revision C's plan and limits against release
1.2's sign-off timing, by reading only, before the limits were locked.
Findings RC1 to RC4 come from a review of revision C's specification,
clock plan and RTL patch by a reviewer who had no part in them, working
from the statement of work, the plan and C's trial layouts 20c and 20d
(run record 20). Findings P1 to P6 come from a review of revision C1's
plan and draft limits by a reviewer new to the plan, working by reading
only from the statement of work, the plan's sections on revisions C and C1,
release 1.4's power study, C's closure records and C's RTL, before C1's
limits were locked. Findings D1 to D4 come from a review of revision D's
plan and draft limits, by reading only, before D's limits were locked.
Findings D5 to D8 come from a review of D's chosen floorplan by a reviewer
who had no part in it, working by reading only from the statement of work,
the plan, the specification's section on revision D, the floorplan and
grid scripts, the study of run record 27 and D's first placed and routed
trial, before D's release layout. Findings E1 to E5 come from a review of
revision E's plan and draft limits, by reading only, before E's limits were
locked. Findings E6 to E8 come from the first runs of E's floorplan check
on E's trial placements and on D's layout. Findings E9 to E12 come from a
review of E's chosen floorplan by a reviewer who had no part in it,
working by reading only from the statement of work, the specification
with its section on revision E, the floorplan, clock and grid scripts,
the constraints and the layout picture and congestion map at global route
(run record 30), before E's release layout. Every finding below was
accepted and the plan changed, except G6, which the ECO script meets
since run record 33,
E5, which was not accepted for the reason given, and D5, D7 and D8, which
stay open in D for the reasons given and are E's rules from the start.
The column Spec marks the findings whose fix is a rule of the specification
or the interface specification, which the reference model follows.

Each finding is covered by something that passes on the current design. A
testbench run is named by its plusarg, and all nine runs pass on the RTL and
on both netlists in revision A's sign-off (run 11). An assertion is named by
its module, and is checked in every run. A sign-off check is named as the
sign-off command names it, with the run that passed it. The floorplan check
is the project's own check, which CI runs on the placed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 6 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Spec
     - Covered by
   * - R1
     - With a registered ``pt_ready``, ready low for one cycle loses the
       record offered in that cycle and takes the next one twice.
     - serious
     - ``pt_ready`` drives the output stage's load enables directly, and a
       FIFO read side decides from the output stage's own valid flops, so
       it needs no registered copy.
     - yes
     - * +test=backpressure (``pt_ready`` toggling, random, low for 10,000
         cycles, exactly-once scoreboard)
       * assertion ``offer_stable`` in ``lmd_out_fifo``
       * sign-off check slack, with ``pt_ready`` at its 4.81 ns budget
         (run 11)
   * - R2
     - A row mapped above or below the frame, or stepping back, waits for a
       line that never comes or reads the previous frame's slot, and the
       frame never ends.
     - serious
     - Static validity rules, skipped rows with a default background word,
       and abandonment of waiting rows at ``pix_sof``.
     - yes
     - * +test=limits (rows above and below the frame, a backward step, the
         horizon past the last line and back, skip counts, the testbench's
         watchdog)
   * - R3
     - With f = 1,700 px at 1.3 m and an 8 m view, rows nearer than 7.6 m
       step more than 3.5 pixels and the lanes' taps leave the shared window.
     - serious
     - Fetch modes shared, pair and single (128, 256, 512 cycles) chosen by
       the step, and columns outside the image read as 0 without wrapping.
     - yes
     - * +test=near_rows (that camera, 28.5 m to 5 m, all 512 rows against
         the model)
       * assertion in ``lmd_fetch_engine`` that both taps of an issued lane
         lie in the window
   * - R4
     - A row-table packet cut after 300 beats leaves a mixed table, and
       after a lost ``pix_sof`` pixel lines are parsed as packets.
     - serious
     - Packet code, type, count, ``pix_eol`` position and check word, the
       ``table_complete`` flag with an ascending coverage pointer, and
       frames disabled until a camera packet and a complete table arrive.
     - yes
     - * +test=stream_errors (table cut by ``pix_sof`` after 300 beats,
         short table packet, lost ``pix_sof``, reset in mid-table)
       * +test=reset (reset in mid-packet)
   * - R5
     - With ``pt_ready`` low across a frame end the trailer is dropped like
       a record and the frame boundary is lost.
     - serious
     - Records need two free entries, a trailer one, and a trailer without
       room waits in a register that later trailers merge into.
     - yes
     - * +test=backpressure (``pt_ready`` low across three frame ends,
         delivered plus dropped equals the model's count per frame)
       * assertion ``record_leaves_trailer_entry`` in ``lmd_out_fifo``
   * - R6
     - The west macro stack with the row table was 1,540 to 1,581 um tall
       against a 1,530 um core, and the east region was above 56%.
     - serious
     - Line-buffer channels of 100 um, row table side by side on the
       north edge, background in the north-east corner, no region above 60%.
       The first synthesis gave a smaller core (1,514 um tall), and the
       stack stands above the FIFO pair, whose height had closed a channel.
       Release 1.1 stands the banks as one column of four facing pairs on
       the west edge with 92.11 um channels open east, the row table as a
       facing pair on the north edge and the background pair on the east
       edge (run record 10).
     - no
     - * floorplan check (placed regions at 11.8%, 30.5% and 0% of their
         free area, limit 60%)
       * global routing without overflow (runs 10e and 11)
       * sign-off checks placement and routing (run 11)
   * - R7
     - Counting only datapath latency, a row set up during the previous row
       or waiting for its line was read up to 1,500 cycles before its first
       fetch.
     - serious
     - Read issued 27 to 32 cycles before the lanes free up, a fresh read
       after a wait, and an assertion on the interval.
     - yes
     - * assertion in ``lmd_row_setup`` on the interval from table read to
         ``row_go``
       * +test=workload (back-to-back far rows)
       * +test=frame_cancel (rows that wait for their line)
   * - R8
     - ``rst_n`` falling just after an edge clears the 65 output flops
       mid-cycle, so a consumer can take ``pt_valid`` with part of
       ``pt_data`` cleared.
     - moderate
     - The output FIFO and output stage are reset at an edge from a copy of
       ``rst_n`` synchronized in both directions.
     - yes
     - * +test=reset (``rst_n`` falling at 0.02, 0.1, 0.5 and 0.9 of a cycle
         with a record offered, the testbench's check that the port changes
         only at rising edges)
   * - R9
     - For width 16, the boxes of column 511 cover columns 503 to 534, which
       in the stream are the next row's columns 0 to 22.
     - moderate
     - Row tag on every group, and columns whose boxes reach past column 0
       or 511 are not eligible.
     - yes
     - * +test=row_edges (widths 16, 2, 3 and 15 back to back, bright block
         at columns 500 to 511 of one row and 0 to 23 of the next)
       * assertions in ``lmd_ridge`` on each group's row flags and width
   * - R10
     - Row 0 of the next frame is set up during blanking with the old camera
       model and table entry, and lands 12 rows off after a change.
     - moderate
     - Row 0's table read waits for the swap at ``pix_sof``.
     - yes
     - * +test=config (camera, table and threshold packets in one blanking,
         row 0 of the next frame against the model)
   * - R11
     - A 5.5 ns multiplier stage leaves 0.55 ns of a 6.36 ns stage before
       scan mux, route pessimism and gated-branch skew, and window flops
       drive nine loads against a limit of eight.
     - moderate
     - Logic capped at 4.5 ns a stage at synthesis with scan flops, window
       nets buffered or chained from ``Q_N``, gated branches balanced.
     - no
     - * sign-off checks slack (+0.543 ns setup at the slow corner),
         electrical (fanout at most 8) and clocks (run 11)
   * - R12
     - The unit table was summed wrong, tie cells were left out, and the
       stated core gave 54% rather than 52%.
     - moderate
     - Sums corrected, the cell count defined without ties and buffers, and
       the outline derived from the scan-mapped area with ties at 52% and
       3:2.
     - yes
     - * floorplan check (3:2 die, 52.0% at the floorplan)
       * sign-off checks goals (die area 3,620,463 um2 within its bounds) and
         size (25,604 logic cells), run 11
       * unit table of the first synthesis (run 01)
   * - S1
     - A host that resends the full table every blanking keeps the background
       default forever, and an early ``pix_sof`` in the first frame leaves
       power-up words that the next frame reads.
     - serious
     - A separate ``bg_valid`` flag, cleared by reset, set when an enabled
       frame has written all 512 words, untouched by table reloads.
     - yes
     - * +test=config (a table reload before frame 3, stored levels used in
         frame 4)
       * +test=frame_cancel (first enabled frame cut by ``pix_sof``, default
         level still used in the next frame)
   * - S2
     - The FIFO's asynchronously cleared control flops feed the output stage
       while they change, so a torn record can be offered before the
       synchronized clear arrives.
     - moderate
     - Both FIFO sides and the output stage use the two-way synchronized
       reset as an ordinary synchronous path, and no
       entry reaches the port within two edges of its write.
     - yes
     - * +test=reset (``rst_n`` falling during an offered record)
       * sign-off checks slack, where ``srst_n`` is timed as data, and
         crossings (run 11)
   * - S3
     - A valid camera packet with ``frame_lines`` = 1,200 makes every later
       packet parse as a short line, so configuration is locked until reset.
     - serious
     - A camera packet with ``frame_lines`` outside 2 to 1,080 (or ``x_c``
       above 1,919) is rejected and counted, and the previous model stays.
     - yes
     - * +test=stream_errors (camera packets with ``frame_lines`` = 1,200
         and ``x_c`` = 1,920 rejected, a following valid packet takes
         effect)
   * - S4
     - A late row with step 5.3 that goes 10 cycles before line ``y`` + 4
       starts reads pixels of ``y`` + 4 and meets its writes on one address.
     - serious
     - A row is late, skipped and counted as an overrun once line ``y`` + 3
       has started. A row caught by line ``y`` + 4 after a short line is
       cancelled before the first write.
     - yes
     - * +test=limits (late rows, a row cut by line ``y`` + 4 after two short
         lines, overrun and skip counts)
       * +test=stream_errors (short lines)
       * assertion in ``lmd_line_buffer`` that no bank reads and writes one
         address in one cycle
   * - S5
     - A row in progress at an early ``pix_sof`` fetches the new frame's
       line 0 from its slot, and its records follow the trailer into the new
       frame.
     - serious
     - ``pix_sof`` cancels every row in progress, discards its records not
       yet in the FIFO, counts it as skipped, then takes the trailer ahead of
       any new record.
     - yes
     - * +test=frame_cancel (``pix_sof`` with a row in progress, trailer
         before the first new record, prefix rule for the cut row)
   * - F1
     - In the column floorplan, repeaters of the write nets that feed the
       channel-end buffers stood inside a channel next to its east end, and
       ten write nets ran 386 um over the banks from one channel to the
       next; the traffic count's strict mode did not look at the write path.
     - serious
     - A repeater whose loads all stand at a channel's east end, with its
       driver outside, or whose loads are not all in one channel, is set
       just east of the channel. The strict mode fails on any connection
       across a bank.
     - no
     - * traffic count (``scripts/stack_traffic.py --strict``), zero
         connections across a bank on run 11
   * - F2
     - The clock got a fixed channel-end buffer in each channel before the
       tree was built, so the tree grew under a cell it could not size; bank
       3's read clock arrived 0.26 ns after its capture register, and the
       plan both forbade and accepted a late bank.
     - serious
     - No channel-end buffer on clock nets. Each bank's read clock is taken
       one level up the tree, and the plan's budget (0 to 0.4 ns ahead of
       every capture register) stands as the only rule.
     - no
     - * clock skew script, read clock 0.12 to 0.34 ns ahead at the slow
         corner, fails outside 0 to 0.4 ns (run 11)
   * - F3
     - The trees' spans doubled to 1,200 um at their third level, so a tree
       net under dont_touch reached 1,402 um and 0.61 to 0.96 ns of slew,
       past the 400 um wire rule.
     - minor
     - Spans stop doubling at 600 um, and a tree net that still spreads
       wider is left to the repairs.
     - no
     - * sign-off check electrical, revision B's 0.8 ns at the slow
         corner (run 11)
   * - F4
     - The plan's results gave 100 um channels, 53.7% placed utilization
       and the global-route slew of another run, and said the row-table
       read has the line-buffer read's form.
     - minor
     - Plan figures taken from run 11, each naming its run.
     - no
     - * plan, section Results
   * - G1
     - The plan said three clusters hold a fix of 10 flops and 30 gates, but
       each cluster had 2 OAI and 2 AOI gates, and B1's 9 flops and 32
       mapped gates took spares from 8 clusters. The flops' 4 of 28 spares
       were not the logic's 19%.
     - serious
     - The mix follows the logic's own classes by a stated rule (24 logic
       spares shared by cell counts, two of each at least, and four buffers
       and two delay cells). The three-cluster claim is gone, and the plan
       gives B1's measured use.
     - no
     - * spare report of the placement stage, shares and mix (run 17)
       * ECO record of revision B1, clusters used (run 17)
   * - G2
     - The spread and its report left out fixed cells, so the capture
       registers were never counted, and
       ``u_fetch.u_line_buffer.captured[0][0]`` stood 903 um from a cluster
       against the 217 um stated.
     - serious
     - The report counts every cell, fixed ones included. A cluster is held
       at each channel's east end, and the plan gives 726 um to the
       farthest capture register and says that a change there must run
       along the channel.
     - no
     - * spare report of the placement stage (run 17)
   * - G3
     - The patch drove two FIFO inputs directly and left their hold delay
       cells without a load, and no step checked hold: the worst hold of B1
       fell to +34 ps on a patch path, met only by its wire.
     - serious
     - A changed SRAM input whose base driver was a delay cell gets a spare
       delay cell ahead of its spare buffer, and the ECO stage fails on any
       setup, hold, slew, capacitance or fanout miss at sign-off's corners.
     - no
     - * ECO stage timing check (``flow/eco_b1.tcl``, run 17)
       * sign-off check slack of revision B1 (run 17)
   * - G4
     - Any held net on Metal1 to Metal3 could be let move for a spare's
       pin, clock nets too, and the reset-tree net ``tree_0_0_4971250`` was
       moved, while the frozen check of the clock tree compares cells and
       sinks only.
     - serious
     - Clock, reset-tree and scan-enable nets are never let move, and the
       splice fails if one gains more than metal patches.
     - no
     - * splice check of ``make eco-b1`` (run 17)
   * - G5
     - The drivers' reaches were not derived, a net past its reach with no
       buffer nearby was only reported, and B1's worst slew, 0.730 ns, was
       on a patch net.
     - moderate
     - The reaches follow the plan's repair targets less the detours of
       held routing, and the ECO stage fails on any slew miss. The reaches
       remain estimates, not Liberty figures of each spare.
     - no
     - * ECO stage timing check (run 17)
       * sign-off check electrical of revision B1 (run 17)
   * - G6
     - A cone net that differs from a base net only on a rare input (a
       32-bit check-word match, 1 in 2^32) has the base net's signature
       over 2,048 patterns, so the trace would stop there and lose the
       term.
     - moderate
     - ``scripts/eco_cones.py`` takes a match only when every value of
       the two nets' joint inputs (at most 16) confirms it. On B's layout
       of ``eco/a.patch`` the merge term of ``wait_flags``, which needs
       eleven register bits at once, matched ``~new_valid`` over the 2,048
       patterns and sign-off's equivalence check failed (run record 33).
     - no
     - * sign-off check equiv of revision B1 (run 17)
   * - C1
     - The line buffer and the FIFO are the two-port macro, 5.25 to
       5.57 ns from clock to read data at the slow corner, and at 6.25 ns
       the read closes only with a clock lead, which the plan left
       optional.
     - serious
     - Every macro captured in the next cycle takes its read clock 0.15 to
       0.40 ns ahead of its capture registers, derived in the plan's
       section Revision C, and the clock skew check holds it.
     - no
     - * clock skew check of revision C (run 21)
       * sign-off check slack of ``lmd_c`` (run 21)
   * - C2
     - ``head_data[5]`` is loaded under ``pt_ready`` and drives
       ``pt_data[5]``: at 160 MHz its sides sum to -0.324 ns while
       ``pt_ready`` reaches 190 registers.
     - serious
     - C's patch leaves ``pt_ready`` on the head's 65 registers and its
       registered copy, and the head registers stand at their pins,
       clocked 0.3 ns after the mean arrival.
     - yes
     - * sign-off checks slack and clocks of ``lmd_c`` (run 21)
       * ``+test=backpressure`` on C's RTL and netlists (run 21)
       * output-stage proof (``tests/formal``)
   * - C3
     - Registering the row-table read ahead of its select moves every
       record a cycle later, which the locked testbench fails.
     - serious
     - C keeps every latency of B. The row table closes with its read
       clock's lead and its choice between the macros ahead of the
       capture register.
     - yes
     - * every run of the locked testbench on C's RTL and netlists (run 21)
   * - C4
     - A 2,200 x 1,650 um die passes the area goal, and no pin position is
       checked.
     - moderate
     - Locked goals on the die's width and height, and a frozen table in
       ``signoff/lmd_c.toml`` that keeps B's pins, pin order and outline.
     - no
     - * sign-off checks goals and frozen of ``lmd_c`` (run 21)
   * - C5
     - A define for C derived from B1's would reach B1's frozen layout,
       and defines in ``rtl/`` change the files from which A and B are
       rebuilt.
     - moderate
     - The frozen sources are locked at release 1.1's text, and B1's and
       C's changes are patches in ``eco/`` that make applies to copies.
     - no
     - * sign-off check lock in every configuration (run 21)
       * A's and B's netlists and DEFs equal to release 1.2's (runs 18, 21)
   * - RC1
     - In trial 20d the point port failed on both sides of one head
       register (-0.466 ns in, -0.051 ns out): the budget left out the
       derate on the clock paths, and synthesis built an OR3 and a tree of
       inverters ahead of a weak gate at D.
     - serious
     - The head's next state is a choice by ``pt_ready`` between two
       values formed from flops, with reset folded into both, so that
       ``pt_ready`` drives only multiplexer selects.
     - yes
     - * sign-off check slack of ``lmd_c`` (run 21)
       * output-stage proof (``tests/formal``)
   * - RC2
     - The FIFO's reads into the new entry registers failed at leads of
       0.30 to 0.37 ns, because each read bit drove four registers, three
       of them through a gate.
     - serious
     - The read is captured in one register per bit with no gate, and
       each entry's choice between a kept word and the read is made after
       the flops.
     - yes
     - * sign-off check slack of ``lmd_c`` (run 21)
       * output-stage proof (``tests/formal``)
   * - RC3
     - A draft of the read-clock check held 0.05 to 0.30 ns against the
       plan's 0.15 to 0.40 ns, and the clock-tree stage accepted a choice
       outside the window.
     - moderate
     - The check holds the plan's window, and the clock-tree stage stops
       on a choice outside it.
     - no
     - * clock skew check of revision C (run 21)
   * - RC4
     - The registered copy of ``pt_ready`` is a port register that the
       plan did not count, with its own input path from the pin.
     - moderate
     - The plan counts it. It stays on the tree near the mean arrival,
       since its 131 selects start register paths.
     - no
     - * sign-off checks slack and clocks of ``lmd_c`` (run 21)
   * - P1
     - Gated by the swap, the whole configuration group misses
       ``table_complete``, which sets on a table packet in blanking, so
       ``frame_enabled`` stays 0 and no record is sent, and ``read_high``
       stops following the table read, so rows 256 to 511 read the wrong
       macro.
     - serious
     - Only the 110 registers of the active set, which load only at the
       swap, hang from the swap's gate. ``table_complete``,
       ``coverage_end`` and ``read_high`` stay free.
     - yes
     - * +test=config and +test=workload on C1's RTL and netlists
         (sign-off check bench and gatesim of ``lmd_c1``, run 25)
       * configuration proof of ``tests/formal/c1_gating.sh``, both reset
         models
       * fault run ``p1_active_gate``: counterexample on ``coverage_end``
         and ``table_complete``
   * - P2
     - Gated by ``busy`` alone, the fetch engine misses a row taken from
       idle (a frame's row 0, or a row after the scheduler waits), so
       ``lane_x`` misses its ``start_x`` load on ``row_go`` and every
       address of the row is wrong.
     - serious
     - The request gate's enable is ``busy``, ``row_go`` or the new
       ``requests_pending``, which covers every request in the delay line.
     - yes
     - * +test=workload and +test=near_rows on C1's RTL and netlists (run
         25)
       * fetch proof of ``tests/formal/c1_gating.sh``, both reset models
       * fault run ``p2_fetch_row_go``: counterexample on
         ``u_engine.lane_x``
   * - P3
     - The testbench holds ``rst_n`` low from time zero with no falling
       edge, so reset reaches a gated register only through its clock. With
       the active set gated, ``frame_lines`` is 0 after the first
       ``pix_sof``, the bootstrap's second beat is parsed as a packet and
       every run fails. The output FIFO's kept words reset on ``srst_n``
       at an edge, so gated they show a word from before reset on
       ``pt_data`` with ``pt_valid`` low, where C shows 0.
     - serious
     - Every enable is ORed with its unit's reset, and C1 is compared with
       C on every output bit in every cycle, valid or not.
     - yes
     - * +test=reset on C1's RTL and netlists (run 25), and the four-state
         reset check of C1's RTL and netlist
       * every proof of ``tests/formal/c1_gating.sh`` in the edge reset
         model
       * fault runs ``p3_active_reset`` (counterexample on the active set,
         0 of 12 testbench runs pass) and ``p3_fifo_reset``
         (counterexample on ``front_kept_wait``; the testbench was not run
         on it)
   * - P4
     - A configuration that includes the draft limits could take the power
       figure at the slow corner or over a window of idle cycles and meet
       the goal with no gating, and C's bench read the testbench from the
       patched copy, which a C1 patch could change.
     - serious
     - The locked limits fix the typical corner, the workload run, ``func``
       and the window's length, and C1's configuration takes the locked
       testbench files themselves.
     - no
     - * sign-off checks lock and goals of ``lmd_c1`` (run 25)
   * - P5
     - With P1, P6 and the threshold and extraction groups as corrected,
       gating alone reaches about 53.5 mW, so the draft's 50 mW rested on
       a tree item that broke the clock fanout limit of 8 and the 150 ps
       clock-pin slew at typical.
     - serious
     - The goal is 52 mW, and the tree item keeps both limits: leaf
       clusters of at most eight sinks over up to 120 um.
     - no
     - * sign-off checks power, goals, clocks and electrical of ``lmd_c1``
         (run 25: 51.04 mW, clock-pin slew 58.4 ps, fanout at most 8)
       * C1's power tables beside C's (run record 25)
   * - P6
     - ``beat_data_q`` loads the pixel input in every cycle, so its loads
       are not of its own value. Gated by ``beat_valid`` alone,
       ``lb_wr_data`` misses the line's last beat and word 479 is written
       with word 478's data. Gated by ``pixel_write`` alone, the line's
       first beat never reaches ``beat_data_q``.
     - moderate
     - ``beat_data_q`` is a group of the second kind under ``beat_valid``,
       and ``lb_wr_data`` has its own gate under ``pixel_write``.
     - yes
     - * +test=workload on C1's RTL and netlists (last word of each line,
         run 25)
       * stream receiver proof of ``tests/formal/c1_gating.sh``, both
         reset models
       * fault runs ``p6_beat_valid`` (counterexample on ``lb_wr_data``,
         5 of 12 testbench runs fail) and ``p6_pixel_write``
         (counterexample on ``beat_data_q``)
   * - D1
     - The core was counted as 345 rows. B's 20 um margins round to the
       row and site grid, so D's rows run from 22.68 to 1,323.00 um, 344
       rows by 4,122 sites, and the draft's 70.1% and 41 um channels were
       wrong, with 15 um between a row table behind its street and a
       background pair on the east edge.
     - moderate
     - The specification derives D from 1,978.56 x 1,300.32 um, 70.4% and
       40.13 um channels, and places the background pair on the FIFO pair.
     - yes
     - * ``floorplan_check.py --revision D`` on D's floorplan and placed
         layouts (run 28)
   * - D2
     - Two rotated banks are taller than the rows, and two columns leave
       487 um east, too narrow for the FIFO or background pair.
     - moderate
     - Two columns are dropped. The study compares the column with 40 um
       channels and a column of three pairs with the fourth beside it, and
       keeps rotated banks as a last resort.
     - no
     - * floorplan study at global route (run record 27, runs 27a, 27b)
   * - D3
     - The floorplan check held utilization to 52.0 +/- 1.5% and so failed
       D's 70.4% at the floorplan whatever the layout.
     - moderate
     - The specification sets every threshold of the check for D, and the
       check takes ``--revision D``. A's to C1's thresholds are unchanged.
     - yes
     - * ``floorplan_check.py --revision D``: passes on D, fails on C1's
         floorplan and on a pixel pin moved out of its window
   * - D4
     - The pin edges and order rested on D's unlocked configuration.
     - moderate
     - D's locked limits carry ``[frozen]`` ``pin_order`` against C1's
       routed layout.
     - no
     - * sign-off checks lock and frozen of ``lmd_d`` (run 28)
   * - D5
     - The background pair stood on the FIFO pair behind a 40 um street
       open only to the west. The placer filled it with 708 cells, and
       connections from there ran across the background macros: the
       ridge filter's scan link from ``input_sum2[9]`` to ``input_sum3[8]``
       crossed ``g_memory[0]`` over 147 um and gave the worst slew at
       global route, 0.96 ns. Connections that cross the background or
       FIFO pair number 647 in D against 310 in C1.
     - moderate
     - Tried: the background pair back to back on the FIFO pair, two halos
       apart, with a 100 um channel and a 60 um street at the row table
       (run 28b). Placed setup improved from -0.35 to -0.17 ns and the
       first global route from 113 to 87 edges over the adjusted
       capacity, but the read-clock stage left banks 3 and 6 outside the
       window after three passes, bank 3's capture registers spanning
       0.32 ns. The release keeps the street. Open.
     - no
     - * sign-off check electrical of ``lmd_d``: worst slew 0.8 ns limit
         met after repair (run 28)
   * - D6
     - The specification counted 128 nets through a channel, 95 of them on
       Metal3, the whole of a 40.13 um channel. The placed channels carry
       145 to 181 nets east, the two pixel channels the most.
     - low
     - The specification gives the measured counts and the share that
       runs on Metal5 over the banks.
     - yes
     - * global route without overflow in the channels (runs 27a, 28)
   * - D7
     - The region check divides by area that includes halos and blocked
       slivers. Over their rows D's regions are 43.0%, 55.6% and 53.9%
       at the first placement, and the pockets it does not measure are
       fuller: the street west of the row table 62.0% and the background
       channel 64.1%.
     - low
     - None in the release. Measured over rows, with the pockets as
       regions of their own, the check fails D at 62.0% and 64.1%, and the
       trial of D5's fix still had 61.7% and 60.7%. Open.
     - no
     - * not covered
   * - D8
     - 41 scan-enable leaves span over 150 um or mix a channel's registers
       with the open area, against the specification's leaf rule, and
       nothing checks the rule. C1 has 29 such leaves.
     - low
     - None in the release. Open, for C1 as well as D.
     - no
     - * not covered
   * - E1
     - The slow Liberty gives the 512-deep single-port cells 6.27 to 6.73 ns
       from clock to read data, against 5.02 to 5.46 ns for the 256-deep
       ones. At the window's largest lead, 0.40 ns, a one-cycle read is
       about 0.3 ns short with the 5% derate before the capture setup, and
       the row-table read is worse.
     - serious
     - Both macros are read in two cycles: a multicycle of two for setup
       and one for hold on their read data to their own capture registers
       alone, which load only in the second cycle, with the macro not
       accessed in the cycle between. The row table is read one cycle
       earlier, so that ``row_go`` and the first fetch keep C1's cycles
       (29 cycles from read to first fetch).
     - yes
     - * sign-off check slack of ``lmd_e`` with the exception (run 31)
       * assertions in ``lmd_config``, ``lmd_row_setup`` and
         ``lmd_threshold``; the background proof of ``tests/formal``
   * - E2
     - With free inputs a correct E with one port and one captured word
       differs from C1, for example for ``row_go`` of rows 2 and 3 one
       cycle apart or a skip in a read's cycle, which the pipeline never
       produces; and faults that those inputs cannot expose could not fail
       the proof.
     - serious
     - The pipeline's spacings are the units' input assumptions, and the
       faults are ones they expose: a write lost where a skip meets a row
       end, a capture a cycle early, the row-table read a cycle late.
     - yes
     - * ``tests/formal/e_memories.sh``: background in the async reset
         model, row table in both, and the three faults; the background in
         the edge reset model is listed as undecided in
         ``tests/formal/README.rst``
   * - E3
     - "At most one skip and one row end a cycle" allows two writes in
       every cycle on one port, which no queue holds, while the pipeline
       gives at most one ``row_skip`` in 28 cycles and one row end and one
       read for each processed row.
     - moderate
     - The specification gives the real rates and keeps C1's request
       registers with one macro and one captured word, and no new queue.
     - yes
     - * the specification's cycle counts; the background proof
   * - E4
     - A ``[frozen]`` table that kept only C1's pin order would pass an E
       with a pin moved along its edge or another outline, although E
       takes D's place in the chip.
     - moderate
     - The locked limits keep ``pins``, ``pin_order`` and ``outline``
       against D's routed layout.
     - no
     - * sign-off checks lock and frozen of ``lmd_e`` (run 31)
   * - E5
     - ``cells = 64000`` is twice the planned 32,000, so the size check
       cannot fail at it.
     - low
     - Not accepted: every level's ceiling is twice its estimate, because
       synthesis settings alone move the count by about half, and E's
       function and size are C1's.
     - no
     - * sign-off check size of ``lmd_e`` (26,238 logic cells, run 31)
   * - E6
     - In ``slot_east`` the row table stands two halos east of the column
       from 1,121.66 to 1,313.00 um, across the east end of the fourth
       line-buffer channel (1,135.86 to 1,175.99 um). The 60 um past that
       end hold 116 um2 of rows, and the channel's nets must leave over
       the table: setup -1.28 ns at global route, from the stream
       receiver's write data to bank 7.
     - serious
     - ``slot_north`` puts the background macro in the north-east corner,
       clear of every channel's end.
     - yes
     - * floorplan check ``--revision E``, channel ends, at the floorplan;
         run record 30
   * - E7
     - The 60 um past each line-buffer channel's east end were 63% to 98%
       full in E's first placements and 80% to 87% in D's. The spare
       cluster held there took 836 of the 2,221 um2 of rows past channel
       0, and the read-address, pixel-stream and repair cells the rest.
     - moderate
     - The channel-end clusters stand 100 um past the end, and the ends get
       a 20% blockage in global placement, lifted before detailed
       placement. At 50% and 30% the lower pixel channel's end stayed at
       71% and 60.7%.
     - yes
     - * floorplan check ``--revision E``, pockets, after placement
         (run 31)
   * - E8
     - The scan-enable tree was grouped on the first placement, without
       timing, and never again: the timed placement spread a leaf's loads
       over up to 563 um, cells astride a fence's edge were legalized out
       of their leaf's channel, the tree stage moved clock gates by up to
       540 um, and synthesis's buffers on the clock gates' enables were
       never part of the tree.
     - low
     - E builds the scan-enable tree again after the placement's setup
       repair and after the clock tree, from all its loads, grouped by
       fence and within 120 um.
     - yes
     - * ``scripts/scan_enable_leaves.py`` on E's placed and final
         layouts (run 31)
   * - E9
     - A capture group's read clock has no read-clock buffer of its own,
       so the post-route stage's second round, which walks back to that
       buffer, would stop the flow with an error on a lead of 0.16 ns,
       inside the window but within its 0.03 ns margin.
     - moderate
     - For a macro on its capture group the stage is a check: a lead inside
       the window stays, and one outside fails the flow after the passes.
     - yes
     - * E's post-route stage (run 31: one pass, nothing outside)
   * - E10
     - The two-cycle capture registers were still fixed beside their
       macros' pins by C's rule for one-cycle reads, which put ``entry_q``
       about 850 to 1,100 um from the row setup's datapath and the
       background's word in the north-east corner, on one-cycle paths.
     - moderate
     - E leaves the single-port macros out of that rule, so their capture
       registers are placed by their loads.
     - yes
     - * sign-off check slack of ``lmd_e`` (run 31)
   * - E11
     - The specification gave the single-port macros' input hold as up to
       0.9 ns, while the slow Liberty gives up to 1.22 ns on ``A_DIN`` and
       1.38 ns on ``A_ADDR``, and the skew check held the macro's clock
       against its capture registers, which have about 4.8 ns to
       spare, instead of the registers that launch its inputs.
     - low
     - The specification gives the kit's figures, and the skew check holds
       the registers that launch each single-port macro's inputs within
       0.15 ns of its clock at the slow corner.
     - yes
     - * ``scripts/clock_skew.tcl`` with revision E (run 31)
   * - E12
     - The capture group's root looked up to 1,600 um away for its tap, with
       no buffer and no check of where the group landed against the tree.
     - low
     - The search stops at 800 um, and the stage fails if the group lands
       more than 0.15 ns, the tree's skew target, from the registers' mean
       arrival in the tree.
     - yes
     - * E's tree stage (run 31: groups within 0.04 ns of the tree mean)
