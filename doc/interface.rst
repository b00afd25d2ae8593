=====================
Staffa-LMD interface
=====================

Staffa-LMD (``lmd``) has one clock, a pixel stream on its west edge, a point
port on its east edge and its clock, reset and test pins on the south edge.
Configuration travels in-band in the stream's blanking, so the block has no
register port. The formats of packets, records and trailers and the row
schedule are defined in the specification.

Ports
=====

All inputs are sampled and all outputs change at rising edges of ``clk``.
Budgets are for mode ``func`` and are given against the 7.407 ns period.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 8 18 47

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 135 MHz in ``func``, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - reset, active low, at least four cycles long
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable, 0 in ``func``, 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     - south
     -
     - bypasses the reset synchronizers, 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - south
     - 16 ns in ``shift``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - 16 ns in ``shift``
     - scan chain outputs, 0 in RTL
   * - ``pix_valid``
     - in
     - 1
     - west
     - input 3.0 ns
     - beat valid; no ready, every beat is taken
   * - ``pix_sof``
     - in
     - 1
     - west
     - input 3.0 ns
     - first beat of a frame
   * - ``pix_eol``
     - in
     - 1
     - west
     - input 3.0 ns
     - last beat of a line and of a packet
   * - ``pix_data``
     - in
     - 32
     - west
     - input 3.0 ns
     - four pixels, ``[7:0]`` leftmost, or a packet word
   * - ``pt_valid``
     - out
     - 1
     - east
     - output 4.81 ns
     - record or trailer offered, from a flop
   * - ``pt_data``
     - out
     - 64
     - east
     - output 4.81 ns
     - record or trailer, from flops
   * - ``pt_ready``
     - in
     - 1
     - east
     - input 4.81 ns
     - consumer ready, acts in the same cycle

``pix_sof``, ``pix_eol`` and ``pix_data`` are ignored in a cycle with
``pix_valid`` low. Every input port has a sg13g2_buf_4 driver and every output
a 10 fF load in the constraints.

Point port
----------

A record or trailer transfers at a rising edge at which ``pt_valid`` and
``pt_ready`` are both high. Once ``pt_valid`` is high, ``pt_valid`` and
``pt_data`` hold until that transfer. The only exception is reset, after which
an offered word may be withdrawn at an edge. With ``pt_ready`` held high the
port can move one word every cycle. ``pt_data[63:62]`` tells a record
(2'b01) from a trailer (2'b10). ``pt_data`` is unspecified while ``pt_valid``
is low.

In revision B1 trailer bits 2, 3 and 4 tell you that a camera, threshold or
row-table packet was accepted in the frame, so that you can see in which frame
a configuration arrived. Revisions A and B send these bits as 0. Bits [7:5]
are 0 in every revision. The specification, section Status trailer, gives the
frame in which each flag is set.

Reset at the ports
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - What you see
   * - ``rst_n`` falls
     - Stream beats are ignored from that moment. ``pt_valid`` and ``pt_data``
       change only at rising edges. A word offered at the first three rising
       edges that sample ``rst_n`` low transfers whole if ``pt_ready`` is high
       at that edge. After the third edge ``pt_valid`` is 0.
   * - ``rst_n`` held low
     - From the third edge on, ``pt_valid`` is 0 and ``pt_ready`` is
       ignored.
   * - ``rst_n`` rises
     - Let ``E1`` be the first edge that samples ``rst_n`` high. Beats at
       ``E1`` and ``E2`` are ignored. The beat at ``E3`` is the first one
       taken, and beats are discarded until one carries ``pix_sof``, which
       starts frame 0. ``pt_valid`` stays 0 until the first trailer or
       record.
   * - ``test_mode`` high
     - Both internal resets follow ``rst_n`` directly, with no synchronizer
       delay.

Configuration state
===================

The configuration fields are set by camera (type 1) and threshold (type 2)
packets. Each field has a pending copy, written when its packet is accepted,
and an active copy, loaded at every accepted ``pix_sof`` and used for the
whole frame that starts there. Reset loads both copies with the reset value.
The packet positions are in the specification, section Configuration fields.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 12 54

   * - Field
     - Width
     - Reset
     - Packet
     - Accepted range and use
   * - ``frame_lines``
     - 11
     - 1080
     - camera
     - 2 to 1,080, else the packet is rejected; pixel lines per frame
   * - ``y_h``
     - 12
     - 0
     - camera
     - signed; horizon row
   * - ``x_c``
     - 12
     - 960
     - camera
     - 0 to 1,919, else the packet is rejected; centre column
   * - ``f_h``
     - 16
     - 0
     - camera
     - unsigned 12.4; focal length times camera height
   * - ``f_x``
     - 16
     - 0
     - camera
     - unsigned 8.8; focal length times column width
   * - ``bg_default``
     - 8
     - 128
     - camera
     - background level without stored levels, and for skipped rows
   * - ``t_c``
     - 8
     - 16
     - threshold
     - contrast threshold
   * - ``t_b``
     - 8
     - 8
     - threshold
     - background offset
   * - ``run_min``
     - 9
     - 1
     - threshold
     - shortest reported run, 0 acts as 1
   * - ``run_max``
     - 9
     - 0
     - threshold
     - longest reported run, 0 means no limit

State that is not a field:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - State
     - Reset
     - Set and cleared
   * - ``camera_valid``
     - 0
     - set when a camera packet is accepted
   * - ``table_complete``
     - 0
     - cleared by a row-table packet's first payload beat, set when accepted
       packets have covered entries 0 to 511 in ascending order
   * - ``bg_valid``
     - 0
     - set when an enabled frame has written all 512 background words,
       cleared by reset only
   * - frame enabled
     - no
     - ``camera_valid`` and ``table_complete`` at the frame's ``pix_sof``
   * - ``rows_done``
     - 1
     - cleared at the ``pix_sof`` of an enabled frame, set in the cycle after
       row 511's decision, so a row-table header in the decision cycle is
       refused and one in the next cycle passes, and set at the ``pix_sof``
       of a disabled frame
   * - frame number
     - 0
     - 0 for the first frame after reset, then one more at every
       ``pix_sof``, modulo 256
   * - row table
     - none
     - written by row-table payload beats as they arrive
   * - line buffer, background levels
     - none
     - keep their contents through reset

Row timing
==========

The specification bounds the row schedule. Within those bounds the block's
schedule is exact, and this section gives it so that you can predict every
outcome that depends on time. Cycle ``n`` is the clock cycle whose inputs are
sampled at rising edge ``n``, so a beat in cycle ``n`` is the beat sampled at
that edge. A row's go ``G`` is the cycle of its first fetch. Its fetches take
cycles ``G`` to ``G`` + ``N`` - 1, with ``N`` = 128, 256 or 512 in shared,
pair and single mode, including single-mode columns that lie outside the
picture.

Schedule
--------

Row setup takes the rows in order, one at a time. It takes a row at its turn
``T``, at the earliest in the cycle below, and not before the fetch engine has
28 fetches or fewer left, which is cycle ``G`` + ``N`` - 29 of the row it
fetches, or the cycle after a cut of that row. It decides the row in cycle
``T`` + 27, and a row that goes has ``G`` = ``T`` + 29.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Row
     - Earliest turn
   * - First row of a frame whose ``pix_sof`` beat is in cycle ``S``
     - ``S`` + 3
   * - After a row that went in ``G``
     - ``G``
   * - After a row skipped or late in its decision in cycle ``d``
     - ``d`` + 1
   * - Row that waits for line ``y`` + 1, whose last beat is in cycle ``E``
     - ``E`` + 2

The decision in cycle ``d`` = ``G`` - 2 takes the first of these that holds:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Condition
     - Outcome
   * - The entry fails a static check
     - skipped
   * - The first beat of line ``y`` + 3 is in cycle ``G`` - 3 or earlier
     - late
   * - The last beat of line ``y`` + 1 is in cycle ``G`` - 3 or earlier
     - goes in ``G``
   * - Otherwise
     - waits for line ``y`` + 1

A row that waits with the fetch engine free therefore goes 31 cycles after the
last beat of its line ``y`` + 1, and the rows of one source pair go back to
back, each in the cycle after the previous row's last fetch. Row setup never
waits for the fetch engine after its decision.

Cancels
-------

A cancel acts in one cycle ``X``. The ``pix_sof`` beat in cycle ``S`` cancels
in ``X`` = ``S`` + 1. The first beat of line ``y`` + 4 of the row that is
fetching, in cycle ``B``, cuts that row in ``X`` = ``B`` + 1, or in ``G`` if
the line started before the go, provided that ``X`` lies in the row's fetch
cycles. In cycle ``X`` every row that went before ``X`` and has not ended
before ``X`` is cancelled. A row decided in ``X`` - 1, whose go would be
``X`` + 1, is refused and counts as cancelled too. At ``pix_sof`` a row whose
decision falls in ``X`` or later is abandoned.

Row end
-------

Group ``g`` of a row is complete in cycle ``G`` + (``g`` + 1) ``s`` - 1, with
``s`` = 1, 2 or 4 in shared, pair and single mode, and enters the ridge
filter 8 cycles later. The filter's delay line holds six groups. It moves on
in every cycle in which a group enters, and also in every other cycle while
its newest group is the last group of a row. The seventh move takes a group
out, and the threshold unit passes it on 6 cycles later. Extraction handles a
group in the cycle in which the next group of its row is passed on, and the
row's last group in the cycle after it is passed on. The records of a handled
group are pushed into the extraction queue in the next cycle.

The queue's head leaves in every cycle. The first entry of a push in cycle
``u`` reaches the head in ``u`` + 1 and the second in ``u`` + 2. If the push
in ``u`` - 1 left two entries, one of them is still held, so the first entry
of the push in ``u`` reaches the head in ``u`` + 2 and its second record is
dropped and counted. The row's end travels with its last record, or takes an
entry of its own when the row's last group ends no reported run. The row ends
in the cycle in which its end leaves the head. While ``pt_ready`` is high, a
record that leaves the head in cycle ``h`` is transferred at the point port
in cycle ``h`` + 5.

So a row with no row going within six cycles after its last fetch ``L``
passes its last six groups on in consecutive cycles and ends in ``L`` + 23,
or ``L`` + 24 when an entry is held at its last group. When the next row
goes in ``L`` + 1, the tail moves with that row's groups and the row ends 0,
4 or 6 cycles later for a next row in shared, pair or single mode. Note that
the tail of a pair or single-mode row is then handled in consecutive cycles
too, so the queue can drop a record there with ``pt_ready`` held high.

The queue carries an entry from one row into the next only when the next
row's first push is in the cycle after the previous row's last push and that
push left two entries. This happens between shared-mode rows that go back to
back. After any other gap the next row starts with the queue empty.

Requests that meet
==================

Each row below names two requests that can fall on one address or resource
in the same cycle or in an order that matters, and gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Requests
     - Outcome
   * - Line-buffer write of line ``r`` against a row's reads of lines ``y``
       and ``y`` + 1
     - Line ``r`` writes slot ``r`` mod 4. Lines ``y`` + 2 and ``y`` + 3 use
       the other two slots, so a read and a write in one cycle meet on one
       bank only at different addresses, which the two-port macro allows.
       Line ``y`` + 4 can start during the row's fetches after a short line,
       and in single mode, where the row fetches for 512 cycles, also after
       full lines, for example when line ``y`` + 3 starts in ``G`` - 2 and
       line ``y`` + 4 follows it after 32 idle cycles or fewer. Every row in progress is then cancelled at that line's first
       beat, before its first write (see `Cancels`_), so a read and a write
       never meet on one address and a row never reads a word of a newer
       line.
   * - Line-buffer write of a new frame's line 0 against a row in progress
     - The accepted ``pix_sof`` cancels every row in progress before the
       beat is written. No read of the old frame follows it.
   * - FIFO write and read of one entry
     - An entry is never read in the cycle in which it is written. A word
       written into an empty FIFO reaches the output stage two or more edges
       later. Writes stop at one free entry for records and at zero for a
       trailer, so a write never lands on an entry that is still unread.
   * - Two records, or a record and the FIFO's last entry
     - One word is written per cycle. A record needs two free entries, so
       the last free entry is kept for a trailer. Two records that one group
       of four columns ends reach the extraction queue of two entries in the
       same cycle, and the later one is dropped and counted when only one
       entry is free (specification, section Record queue).
   * - Trailer against records in a full FIFO
     - The trailer is written if one entry is free. Otherwise it waits in
       extraction's waiting-trailer register, and in every cycle in which it
       waits, including the
       cycle in which it is written, records are dropped and counted for
       their own frame. A later trailer merges into the waiting one. No record
       of a newer frame can therefore pass a trailer.
   * - Trailer against a record of the new frame
     - The trailer is taken at ``pix_sof``, and the new frame's first record
       is at least 27 cycles later, so the trailer is always first.
   * - Background write-back of row ``i`` against the read of row ``i`` + 1
     - They use different macros (``i & 1``) and may fall in one cycle.
   * - Background write of one row against the read of another row in the
       same macro
     - Possible when rows in between are skipped. The single-port macro
       takes one access per cycle and the threshold unit serializes the two
       in either order, because the addresses differ and neither result
       depends on the other.
   * - Skipped row's default write against reads and write-backs
     - Same as above. The default word goes to the skipped row's own address,
       which no other row of the frame reads or writes. A default write for a
       row skipped before ``pix_sof`` lands before any read of the new frame.
   * - Background read of row ``i`` against the previous frame's write of
       row ``i``
     - The previous frame's write has landed before the ``pix_sof`` that
       starts the new frame, or its row was cancelled and wrote nothing. The
       read returns the last word written.
   * - Row-table write against row setup's read
     - Row-table packets are refused at their header while ``rows_done`` is
       clear, and row setup reads only while it is clear. ``rows_done`` is
       cleared only by ``pix_sof``, which ends any packet, and the write of
       the last beat before ``pix_sof`` lands before row 0's read. The two
       never meet, and every row reads the table as it stood at
       ``pix_sof``.
   * - Row-table header and ``rows_done`` rising during its payload
     - The header decides. A packet refused at its header stays refused.
   * - Camera or threshold packet against ``pix_sof``
     - A packet whose check beat is accepted before the ``pix_sof`` beat,
       even in the cycle before, takes effect at that ``pix_sof``, and in
       revision B1 its flag is set in the trailer of the frame that ends
       there. A packet cut by ``pix_sof`` is rejected and counted in the
       frame that ends.
   * - ``pix_sof`` against a row in progress
     - Every row between its go and its end (its end out of the extraction
       queue, background word written) is cancelled, also one that has
       issued its last fetch. Its fetches stop, its records that have not
       left the extraction queue are discarded, its background word is not
       written, and it counts as skipped in the ended frame's trailer. With
       the ``pix_sof`` beat in cycle ``S``, a row that ends in ``S`` is
       processed and one that ends in ``S`` + 1 or later is cancelled.
   * - ``pix_sof`` against a row's go
     - A row that goes in ``S`` + 2 or earlier is cancelled as above, since
       its decision falls in ``S`` or earlier. A row that would go in
       ``S`` + 3 or later is abandoned.
   * - Line ``y`` + 4 against a row that has issued its last fetch
     - The row is cancelled with the fetching row that the line cuts in
       ``X``, if it ends in ``X`` or later, and is processed if it ends in
       ``X`` - 1 or earlier. A line ``y`` + 4 that starts while no row
       fetches cancels nothing.
   * - ``pix_sof`` against rows not yet gone
     - They are abandoned, not counted and not written.
   * - ``pix_sof`` against a waiting trailer
     - The new trailer merges into the waiting one.
   * - ``pix_sof`` while a row waits for line ``y`` + 1
     - The row is abandoned, as above.
   * - Row go against the start of line ``y`` + 3
     - The row is late and is skipped when the line's first beat is in
       cycle ``G`` - 3 or earlier. When it is in ``G`` - 2 or later, also in
       ``G`` itself, the row goes.
   * - Extraction-queue entry held from the row before
     - The row's first push finds it held only in the case given in `Row
       end`_. Its first record then reaches the head a cycle later, and a
       group of the row that ends two runs while the entry is still held
       loses its second record.
   * - ``rst_n`` falling against an offered record
     - The record is transferred whole at an edge or withdrawn at an edge, as
       in `Reset at the ports`_.

Revision E
----------

In revision E the row table and the background levels are one single-port
macro each, read over two cycles. A macro takes no access in the cycle after
a read, and a request that falls there waits. The background port serves a
skipped row's default write first, then a row's write-back, then a read.
With ``d`` a skipped row's decision, ``e`` the cycle in which a row ends and
``G`` a row's go, a default write lands in ``d`` + 2, a write-back in
``e`` + 1 and a read in ``G`` unless one of the rows below applies. Every
row's own write-back comes after its read, and no output differs from
revision C1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome in revision E
   * - Default write and write-back in one cycle
     - The default write lands first and the write-back a cycle later, in
       ``e`` + 2. The written levels stay unchanged until the end of
       ``e`` + 11.
   * - Default write and read
     - Never within 27 cycles of each other, because a row is decided at
       least 28 cycles away from any go, so a default write never waits.
   * - Write-back and read in one cycle (the row before ends in ``G`` - 1)
     - The write-back lands in ``G`` and the read in ``G`` + 1. The word is
       captured at the end of ``G`` + 3, and the row's first group uses it
       18, 25 or 39 cycles after ``G`` in shared, pair and single mode.
   * - Write in the cycle after a read (the row before ends in ``G``)
     - The write-back waits and lands in ``G`` + 2. The read's word is
       captured at the end of ``G`` + 2 as usual.
   * - Writes pending at ``pix_sof`` (beat in ``S``)
     - They land in ``S`` + 1 and ``S`` + 2, with the ended frame's
       ``bg_default`` and levels. A read requested in ``S`` + 1 is
       cancelled, or served there and never used, and the new frame's first read is in ``S`` + 32 at the
       earliest.
   * - Row-table write against a read or the cycle after it
     - Never, for the reasons given above. Row setup reads the entry in its
       turn ``T``, one cycle earlier than in C1, the frame's first turn is
       ``S`` + 3 and the last write lands in ``S``.
   * - Two row-table reads
     - At least 28 cycles apart. The entry is held from ``T`` + 3 on.
