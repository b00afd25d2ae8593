=====================
Design review record
=====================

The plan was reviewed before design work by reviewers who had no part in it,
working from the requirements and the plan alone. Findings R1 to R12 come
from that review. Cases S1 to S5 come from a second review of the plan, made
by reading only. Every finding below was accepted and the plan changed. The
column Spec marks the findings whose fix is a rule of the specification or
the interface document, which the reference model follows.

Bench runs are named by their plusarg. The flow runs are the placed timing
run, recorded in runs/, and the CI floorplan check.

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
     - +test=backpressure (ready high, toggling, random, released after
       10,000 low cycles, exactly-once scoreboard, stability assertion);
       sign-off timing of revision A at the slow corner, with ``pt_ready``
       at 4.81 ns (runs/ record 05)
   * - R2
     - A row mapped above or below the frame, or stepping back, waits for a
       line that never comes or reads the previous frame's slot, and the
       frame never ends.
     - serious
     - Static validity rules, skipped rows with a default background word,
       and abandonment of waiting rows at ``pix_sof``.
     - yes
     - +test=limits (rows above and below the frame, a backward step, a
       horizon past the last row and back, watchdog, skip counts)
   * - R3
     - With f = 1,700 px at 1.3 m and an 8 m view, rows nearer than 7.6 m
       step more than 3.5 pixels and the lanes' taps leave the shared window.
     - serious
     - Fetch modes shared, pair and single (128, 256, 512 cycles) chosen by
       the step, and columns outside the image read as 0 without wrapping.
     - yes
     - +test=near_rows (that camera, rows 455 to 511 against the model, no
       overrun)
   * - R4
     - A row-table packet cut after 300 beats leaves a mixed table, and
       after a lost ``pix_sof`` pixel lines are parsed as packets.
     - serious
     - Packet code, type, count, ``pix_eol`` position and check word, the
       ``table_complete`` flag with an ascending coverage pointer, and
       frames disabled until a camera packet and a complete table arrive.
     - yes
     - +test=stream_errors (``pix_sof`` after 300 table beats, short packet,
       lost ``pix_sof``); +test=reset (reset in mid-table)
   * - R5
     - With ``pt_ready`` low across a frame end the trailer is dropped like
       a record and the frame boundary is lost.
     - serious
     - Records need two free entries, a trailer one, and a trailer without
       room waits in a register that later trailers merge into.
     - yes
     - +test=backpressure (ready low across two frame ends, delivered plus
       dropped equals the model's count per frame)
   * - R6
     - The west macro stack with the row table was 1,540 to 1,581 um tall
       against a 1,530 um core, and the east region was above 56%.
     - serious
     - Line-buffer channels of 100 um, row table side by side on the
       north edge, background in the north-east corner, no region above 60%.
       The first synthesis gave a smaller core (1,514 um tall), and the
       stack stands above the FIFO pair, whose height had closed a channel.
     - no
     - CI floorplan check (regions at 25 to 30% of their free area); global
       routing without overflow (runs/ records 02 to 05)
   * - R7
     - Counting only datapath latency, a row set up during the previous row
       or waiting for its line was read up to 1,500 cycles before its first
       fetch.
     - serious
     - Read issued 27 to 32 cycles before the lanes free up, a fresh read
       after a wait, and an assertion on the interval.
     - yes
     - Assertion in every run, exercised by +test=workload (back-to-back far
       rows) and +test=limits (rows that wait for their lines)
   * - R8
     - ``rst_n`` falling just after an edge clears the 65 output flops
       mid-cycle, so a consumer can take ``pt_valid`` with part of
       ``pt_data`` cleared.
     - moderate
     - The output FIFO and output stage are reset at an edge from a copy of
       ``rst_n`` synchronized in both directions.
     - yes
     - +test=reset (``rst_n`` falling at several points in a cycle during
       an offered record, edge-only change assertion)
   * - R9
     - For width 16, the boxes of column 511 cover columns 503 to 534, which
       in the stream are the next row's columns 0 to 22.
     - moderate
     - Row tag on every group, and columns whose boxes reach past column 0
       or 511 are not eligible.
     - yes
     - +test=row_edges (widths 16 and 2 back to back, marking at columns
       500 to 511, bright block at columns 0 to 23 of the next row)
   * - R10
     - Row 0 of the next frame is set up during blanking with the old camera
       model and table entry, and lands 12 rows off after a change.
     - moderate
     - Row 0's table read waits for the swap at ``pix_sof``.
     - yes
     - +test=config (camera and table packets in one blanking, row 0 of the
       next frame against the model)
   * - R11
     - A 5.5 ns multiplier stage leaves 0.55 ns of a 6.36 ns stage before
       scan mux, route pessimism and gated-branch skew, and window flops
       drive nine loads against a limit of eight.
     - moderate
     - Logic capped at 4.5 ns a stage at synthesis with scan flops, window
       nets buffered or chained from ``Q_N``, gated branches balanced.
     - no
     - synthesis and placed timing with scan flops (runs/ record 01, +0.30
       to +0.46 ns at placement); sign-off of revision A (+0.49 ns setup,
       clock checks passed)
   * - R12
     - The unit table was summed wrong, tie cells were left out, and the
       stated core gave 54% rather than 52%.
     - moderate
     - Sums corrected, the cell count defined without ties and buffers, and
       the outline derived from the scan-mapped area with ties at 52% and
       3:2.
     - yes
     - synthesis statistics by unit (runs/ record 01, 25,604 logic cells);
       CI floorplan check (52.0% at the floorplan)
   * - S1
     - A host that resends the full table every blanking keeps the background
       default forever, and an early ``pix_sof`` in the first frame leaves
       power-up words that the next frame reads.
     - serious
     - A separate ``bg_valid`` flag, cleared by reset, set when an enabled
       frame has written all 512 words, untouched by table reloads.
     - yes
     - +test=config (table resent every blanking, stored levels used from
       the second frame); +test=frame_cancel (early ``pix_sof`` in the first
       frame, default still used next frame)
   * - S2
     - The FIFO's asynchronously cleared control flops feed the output stage
       while they change, so a torn record can be offered before the
       synchronized clear arrives.
     - moderate
     - Both FIFO sides, the trailer register and the output stage use the
       two-way synchronized reset as an ordinary synchronous path, and no
       entry reaches the port within two edges of its write.
     - yes
     - +test=reset (``rst_n`` falling during an offered record and during
       FIFO writes); placed timing (runs/ record, ``srst_n`` timed as data)
   * - S3
     - A valid camera packet with ``frame_lines`` = 1,200 makes every later
       packet parse as a short line, so configuration is locked until reset.
     - serious
     - A camera packet with ``frame_lines`` outside 2 to 1,080 (or ``x_c``
       above 1,919) is rejected and counted, and the previous model stays.
     - yes
     - +test=config (``frame_lines`` = 1,200 rejected, a following valid
       packet takes effect)
   * - S4
     - A late row with step 5.3 that goes 10 cycles before line ``y`` + 4
       starts reads pixels of ``y`` + 4 and meets its writes on one address.
     - serious
     - A row is late, skipped and counted as an overrun once line ``y`` + 3
       has started; a row caught by line ``y`` + 4 after a short line is
       cancelled before the first write.
     - yes
     - +test=limits (rows falling behind, overrun and skip counts);
       +test=stream_errors (short lines under a fetching row)
   * - S5
     - A row in progress at an early ``pix_sof`` fetches the new frame's
       line 0 from its slot, and its records follow the trailer into the new
       frame.
     - serious
     - ``pix_sof`` cancels every row in progress, discards its records not
       yet in the FIFO, counts it as skipped, then takes the trailer ahead of
       any new record.
     - yes
     - +test=frame_cancel (``pix_sof`` during a row in each fetch mode,
       trailer before the first new record, prefix rule for the cut row)
