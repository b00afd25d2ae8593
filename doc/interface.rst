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
     - cleared at the ``pix_sof`` of an enabled frame, set when row 511 has
       gone or been skipped, and at the ``pix_sof`` of a disabled frame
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
       Line ``y`` + 4 cannot start during the row's fetches without a short
       line, because the row goes only before line ``y`` + 3 starts. If a
       short line lets line ``y`` + 4 start while the row fetches, every row
       in progress is cancelled at that line's first beat, before its first
       write, so a read and a write never meet on one address and a row never
       reads a word of a newer line.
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
     - The trailer is written if one entry is free. Otherwise it waits in the
       trailer register, and in every cycle in which it waits, including the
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
       even in the cycle before, takes effect at that ``pix_sof``. A packet
       cut by ``pix_sof`` is rejected and counted in the frame that ends.
   * - ``pix_sof`` against a row in progress
     - Every row between its go and its end (last group out of the
       extraction unit, background word written) is cancelled. Its fetches
       stop, its records not yet in the FIFO are discarded, its background
       word is not written, and it counts as skipped in the ended frame's
       trailer. A row whose go falls in the cycle of the
       accepted ``pix_sof`` is cancelled the same way.
   * - ``pix_sof`` against rows not yet gone
     - They are abandoned, not counted and not written.
   * - ``pix_sof`` against a waiting trailer
     - The new trailer merges into the waiting one.
   * - ``pix_sof`` while a row waits for line ``y`` + 1
     - The row is abandoned, as above.
   * - Row go against the start of line ``y`` + 3 in one cycle
     - The row is late and is skipped.
   * - ``rst_n`` falling against an offered record
     - The record is transferred whole at an edge or withdrawn at an edge, as
       in `Reset at the ports`_.
