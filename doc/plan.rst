=========================
Staffa-LMD specification
=========================

Staffa-LMD is the lane-marking detector of a front-camera driver-assist SoC.
It takes the camera's 1920 x 1080p60 luma stream, resamples every frame into
a 512 x 512 bird's-eye view, and reports lane markings as run-length point
records. Each output row is interpolated from two source rows by four lanes
that work on adjacent columns, filtered by a dark-light-dark box filter,
compared against its local mean and the previous frame's background level, and
reduced to runs of marked columns. Records leave through a 256-entry FIFO on a
valid/ready port, and every frame ends with a status trailer.

The block is one flat level (``lmd``) in IHP SG13G2 at 135 MHz with 14 SRAM
macros and ``LANES`` = 4. It was planned at about 32,000 instances, and the
first synthesis gave 25,604 logic cells. The ports and the outcome of every
access collision are given in the interface specification, and the
integration notes give what the chip needs to place, power and time it.

Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Stream receive
     - ``lmd_stream_rx``
     - Registers the stream at the west edge, counts beats and lines, writes
       the line buffer, parses and checks configuration packets
   * - Configuration
     - ``lmd_config``
     - Pending and active sets, swap at ``pix_sof``, row table and its flags
   * - Line buffer
     - ``lmd_line_buffer``
     - Eight two-port banks, read window and its capture registers
   * - Row setup
     - ``lmd_row_setup``, ``lmd_recip``
     - Row scheduler, table read, Newton reciprocal on one shared multiplier,
       source row, step, start column and fetch mode
   * - Fetch and interpolate
     - ``lmd_fetch``, ``lmd_lane`` x 4
     - Running-sum source address, window base, 2 x 2 tap selection, bilinear
       weighting
   * - Ridge filter
     - ``lmd_ridge``
     - Running sums, box sums for widths 2 to 16, eligibility at row edges
   * - Threshold
     - ``lmd_threshold``
     - Background read, compare, background update
   * - Extraction
     - ``lmd_extract``
     - Runs, records, frame counters, trailer and waiting trailer
   * - Output FIFO
     - ``lmd_out_fifo``
     - 256 entries, two-entry output stage

Pixel stream
============

A beat is a cycle with ``pix_valid`` high. The stream has no ready and the
block accepts every beat. ``pix_data[7:0]`` is the leftmost of the four pixels,
so source column ``X`` of a line is byte ``X mod 4`` of beat ``X >> 2``.

A frame begins with the beat that carries ``pix_sof``. It contains
``frame_lines`` pixel lines of 480 beats, numbered 0 to ``frame_lines`` - 1,
where ``frame_lines`` is the active value. ``pix_eol`` marks the last beat of
every line. The beats after the last pixel line and before the next ``pix_sof``
are configuration packets (blanking). At 1080p60 a line takes 2,000 cycles,
of which 480 carry beats, but the block places no limit on the gaps between
beats or lines.

Beats of a line are numbered ``b`` = 0 to 479. A line *starts* when its first
beat is accepted and is *complete* when its last beat is accepted. Beat ``b``
of line ``r`` is written to the line buffer as it arrives.

Stream errors
-------------

Each of these events adds one to the frame's stream-error count.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Handling
   * - Long line
     - Beat 479 (the 480th) of a line lacks ``pix_eol``. The line is
       complete at that beat. The following beats are discarded up to and
       including the next beat with ``pix_eol``. A ``pix_sof`` among them
       starts a frame, and is an early ``pix_sof`` only if fewer than
       ``frame_lines`` lines are complete.
   * - Short line
     - ``pix_eol`` arrives on beat ``b`` < 479. The line is complete at that
       beat. Words ``b`` + 1 to 479 of its slot are not written and keep their
       previous contents.
   * - Early ``pix_sof``
     - ``pix_sof`` arrives before ``frame_lines`` lines are complete, also in
       the middle of a line. The new frame starts with this beat, which is
       beat 0 of its line 0, and the error is counted in the trailer of the
       frame that ended.

After reset every beat is discarded, without counting, until the first beat
with ``pix_sof``. A ``pix_sof`` that arrives in blanking in the middle of a
packet is not a stream error. The packet is rejected and the frame starts.

Configuration packets
=====================

You send configuration in blanking as packets. A packet is a header beat,
``count`` payload beats and one check beat, and ``pix_eol`` is on the check
beat and on no earlier beat of the packet.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value
   * - [31:24]
     - code
     - 8'hA5
   * - [23:20]
     - type
     - 1 camera model, 2 thresholds, 3 row table
   * - [19:10]
     - first
     - first row-table entry (type 3 only, ignored otherwise)
   * - [9:0]
     - count
     - payload beats: 4 for type 1, 2 for type 2, 1 to 512 for type 3 with
       first + count <= 512

The check beat must equal the XOR of the header and every payload beat, XORed
with 32'h5A5A_5A5A.

Acceptance
----------

A packet is accepted when all of these hold: the code is 8'hA5, the type and
count are legal, ``pix_eol`` is on the check beat and on no earlier beat, the
check beat matches, and the field checks of its type pass (``frame_lines`` 2
to 1,080 and ``x_c`` 0 to 1,919 for a camera packet). A row-table packet is
also refused at its header while the current frame's row sequence is still
running (see `Row scheduling`_).

Every packet that is not accepted adds one to the frame's rejected-packet
count, once, and is handled as follows:

* A header that fails (code, type, count, range, or a row-table header while
  rows are running) ends the packet. The beats are discarded up to and
  including the next beat with ``pix_eol``, which may be the header itself.
  Nothing is written and no flag changes.
* ``pix_eol`` on a header or payload beat ends the packet at that beat.
* A check beat without ``pix_eol`` ends the packet. The beats that follow are
  discarded up to and including the next beat with ``pix_eol``.
* A ``pix_sof`` ends the packet and starts the frame.

A line of pixels that arrives in blanking, for example after a lost
``pix_sof``, is parsed as a packet and in practice fails at its header, so
each such line counts as one rejected packet.

Camera and threshold payloads are collected in a shadow register and copied
to the pending set only when the packet is accepted. Row-table payload beats
write the table as they arrive (see `Row table`_).

Configuration fields
--------------------

Camera and threshold fields have a pending copy, written on acceptance, and an
active copy, loaded from the pending copy at every accepted ``pix_sof``
(the swap). The active copy governs the whole frame that begins there. Reset
sets both copies to the values below.

.. list-table::
   :header-rows: 1
   :widths: 14 13 11 16 11 35

   * - Field
     - Packet, word, bits
     - Width
     - Format
     - Reset
     - Meaning
   * - ``frame_lines``
     - 1, w0, [10:0]
     - 11
     - unsigned, 2 to 1,080
     - 1080
     - pixel lines per frame
   * - ``y_h``
     - 1, w1, [11:0]
     - 12
     - signed
     - 0
     - horizon row, source rows
   * - ``x_c``
     - 1, w1, [27:16]
     - 12
     - unsigned, 0 to 1,919
     - 960
     - centre column, source columns
   * - ``f_h``
     - 1, w2, [15:0]
     - 16
     - unsigned 12.4
     - 0
     - focal length times camera height (pixel metres)
   * - ``f_x``
     - 1, w2, [31:16]
     - 16
     - unsigned 8.8
     - 0
     - focal length times lateral size of one output column (pixel metres)
   * - ``bg_default``
     - 1, w3, [7:0]
     - 8
     - unsigned
     - 128
     - background level used while stored levels are not valid
   * - ``t_c``
     - 2, w0, [7:0]
     - 8
     - unsigned
     - 16
     - contrast threshold
   * - ``t_b``
     - 2, w0, [15:8]
     - 8
     - unsigned
     - 8
     - background offset
   * - ``run_min``
     - 2, w1, [8:0]
     - 9
     - unsigned, 0 acts as 1
     - 1
     - shortest reported run
   * - ``run_max``
     - 2, w1, [17:9]
     - 9
     - unsigned, 0 means no limit
     - 0
     - longest reported run

Payload bits not listed are ignored. ``camera_valid`` is cleared by reset and
set when a camera packet is accepted.

Row table
---------

The row table has 512 entries of 32 bits, entries 0 to 255 in one
RM_IHPSG13_1P_256x32 macro and 256 to 511 in the other. Entry ``i`` describes
output row ``i``. Bits [15:0] hold ``Z``, the depth in metres as unsigned 8.8,
and bits [20:16] hold ``w``, the filter width. The other bits are stored and
ignored. The table has no reset value.

Payload beat ``j`` (1 to ``count``) of a row-table packet whose header passed
writes entry ``first`` + ``j`` - 1 when it arrives, whether or not the packet
is accepted in the end. The table is written in the order of arrival and is
read by the next enabled frame.

``table_complete`` records whether the whole table came from accepted packets.
It uses a coverage pointer ``E`` (0 to 512):

* Reset clears ``table_complete`` and sets ``E`` to 0.
* The first payload beat of a row-table packet clears ``table_complete``. If
  the flag was set at that beat, ``E`` is set to 0.
* When a row-table packet is accepted and ``first`` <= ``E``, ``E`` becomes
  max(``E``, ``first`` + ``count``). If ``E`` is then 512,
  ``table_complete`` is set.
* When a row-table packet whose header passed is rejected later, or ended by
  ``pix_eol`` on that header, ``E`` is set to 0.

You must therefore send a table as packets in ascending order of entries,
with no gaps, for example one packet of 512 entries or two of 256.

Frames
======

Every accepted ``pix_sof`` starts a frame. The first frame after reset has
frame number 0, and the number increases by one, modulo 256, at every later
``pix_sof``.

A frame is *enabled* if ``camera_valid`` and ``table_complete`` are both set at
its ``pix_sof``. A disabled frame runs no rows, writes no background word,
emits no record, and still sends its trailer with the disabled flag set.

``bg_valid`` is cleared by reset only. It is set when an enabled frame has
written the background words of all 512 rows (processed or skipped), which
happens at the write of row 511 when no row of the frame was cancelled. A
frame samples ``bg_valid`` at its ``pix_sof``. A write in that cycle itself
counts. While the sampled value is 0,
the frame compares against ``bg_default`` and never reads the background
macros, and its trailer has the background-default flag set. Row-table and
camera packets do not change ``bg_valid``.

Row setup
=========

For every row ``i`` of an enabled frame, row setup reads table entry ``i``
and computes the row's source position, step and start column with the active
camera fields. All quantities below are integers. ``>>`` on a signed value is
an arithmetic shift, which rounds towards minus infinity.

Reciprocal
----------

1. ``p`` is the bit index of the leading one of ``Z`` (0 to 15).
2. ``M = Z << (15 - p)``, a 16-bit value with bit 15 set, so that
   ``M / 2^15`` is in [1, 2).
3. ``k = M[14:11]`` and ``r = SEED[k]``, where
   ``SEED[k] = round(2^22 / (33 + 2k))`` (no value is a half):

   ======  =======  ======  =======  ======  =======  ======  =======
   ``k``   SEED     ``k``   SEED     ``k``   SEED     ``k``   SEED
   ======  =======  ======  =======  ======  =======  ======  =======
   0       127100   4       102300   8       85598    12      73584
   1       119837   5       97542    9       82241    13      71090
   2       113360   6       93207    10      79138    14      68759
   3       107546   7       89241    11      76260    15      66576
   ======  =======  ======  =======  ======  =======  ======  =======

4. Two Newton steps, each:

   * ``t = (M * r) >> 15``, kept to 19 bits (modulo 2^19)
   * ``e = 2^18 - t``, clamped to 0 .. 2^18 - 1
   * ``r = (r * e) >> 17``, clamped to at most 2^18 - 1

5. ``rr`` is ``r`` after the second step. It approximates
   ``2^17 / (M / 2^15)`` to within 1.01 units, and ``1 / Z`` in metres is
   ``rr * 2^-(9 + p)``.

The products are 16 x 18 and 18 x 18 bits and use one 18 x 18 unsigned
multiplier with four pipeline stages, shared by the four Newton products and
the two products below.

Source row, step and start column
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Quantity
     - Formula
     - Format
   * - Row position
     - ``P = f_h * rr``, ``s16 = 16 * y_h + (P >> (9 + p))``
     - signed, 1/16 source row (27 bits suffice)
   * - Source row
     - ``y = s16 >> 4``, ``fy = s16 mod 16``
     - integer, 4-bit fraction
   * - Step
     - ``Q = f_x * rr``, ``step = Q >> (5 + p)``
     - unsigned 4.12 source columns per output column, after the range check
   * - Start column
     - ``x0 = 4096 * x_c - 256 * step``
     - signed 14.12 (26 bits)

Example, with ``f_h`` = 35,360 (1,700 px at 1.3 m), ``f_x`` = 6,800 (1,700 px
times 8 m over 512 columns) and ``y_h`` = 400: ``Z`` = 1,280 (5.0 m) gives
``s16`` = 13,472 (``y`` = 842, ``fy`` = 0) and ``step`` = 21,760 (5.3125).

Fetch mode
----------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode
     - Step (4.12)
     - Columns per cycle
     - Fetch cycles per row
   * - shared (0)
     - ``step`` <= 14,336 (3.5)
     - 4 (lanes 0 to 3 together)
     - 128
   * - pair (1)
     - 14,336 < ``step`` <= 40,960 (10.0)
     - 2 (lanes 0, 1 then 2, 3)
     - 256
   * - single (2)
     - 40,960 < ``step`` < 65,536 (16.0)
     - 1 (lanes 0, 1, 2, 3 in turn)
     - 512

The bounds come from the 16-pixel window. The window base is the word that
holds the leftmost tap of the first lane of the cycle, so that tap sits at
offset 0 to 3. With ``n`` lanes in one cycle the rightmost tap is at most
3 + floor(frac + (``n`` - 1) ``step``) + 1, which stays within offset 15 for
``step`` <= 3.5 with four lanes and ``step`` <= 10 with two.

Static validity
---------------

Row ``i`` is skipped (see `Skipped and cancelled rows`_) if any of these holds:

* ``Z`` = 0, or ``w`` < 2, or ``w`` > 16
* ``Q >> (5 + p)`` >= 65,536 (step of 16 or more)
* ``y`` < 0, or ``y`` + 1 > ``frame_lines`` - 1
* ``s16`` is below the ``s16`` of the latest earlier row of this frame that
  passed every check in this list (the first such row has no reference)

These checks depend on the table and the active set only, not on timing.

Row scheduling
==============

Rows are taken in order 0 to 511 in every enabled frame. Row 0's table read
waits for the swap at ``pix_sof``, so it always uses the new active set and
the table as it stands at ``pix_sof``.

A statically valid row *goes* (issues its first fetch address) when both of
these hold:

* source line ``y`` + 1 of the current frame is complete, and
* the fetch engine has issued the last fetch of the previous row.

The interval from the table read whose result a row uses to its go is at
least 27 and at most 32 cycles, waits included. The scheduler issues the read
27 to 32 cycles before the fetch engine frees up. A row that finds line
``y`` + 1 incomplete waits, and when the line completes it is set up again
from a fresh read of the same entry (the entry cannot change in the meantime).
An assertion in ``lmd_row_setup`` checks the interval in every simulation.

Row setup starts when the fetch engine has 28 cycles or fewer left of the
previous row, and then runs a fixed schedule, counted in cycles after the
table read. Each Newton product depends on the one before, so it waits for
the four stages of the multiplier. The two last products are independent and
follow each other.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - Step
   * - 0
     - table read
   * - 1
     - entry registered (``entry_q``)
   * - 2, 3
     - leading one of ``Z``, then ``M`` and the seed
   * - 4, 8
     - first Newton step (``t``, then ``r``)
   * - 12, 16
     - second Newton step
   * - 20, 21
     - ``P`` and ``Q`` issued
   * - 24, 25
     - row position, then ``s16`` and ``step`` registered
   * - 26
     - validity, line and fetch-engine checks, go decided
   * - 27
     - ``row_go``
   * - 28
     - first fetch address

The first fetch address thus follows the read by 28 cycles, 4 inside the
32-cycle limit. If the fetch engine were still busy at cycle 26, the row
would hold until cycle 30 at most and then be read again. That cannot happen,
because setup starts only once the engine has 28 cycles or fewer left and its
count never rises.

Late rows
---------

A statically valid row is skipped as late when source line ``y`` + 3 has
started by three cycles before its go, or starts while the row waits. It
counts as skipped and as an overrun. The exact boundary, three cycles before
the first fetch, is given with the rest of the schedule in the interface
specification, section Row timing. A row that passes this check is not
overwritten by line ``y`` + 4 as long as that line starts at least 481
cycles after the go. A single-mode row whose line ``y`` + 3 starts two
cycles before its go, followed by a line ``y`` + 4 after 32 idle cycles or
fewer, is cut even without short lines. In single mode column
``c`` is issued ``c`` cycles after the go and reads source column
``x_c + (c - 256) step`` or beyond, which passes 1,919 by column 448, and in
the other modes a row fetches for at most 256 cycles.

A short line can let line ``y`` + 4 start while a row still fetches from
line ``y``. At the first beat of line ``y`` + 4, before that beat is written,
every row in progress is then cancelled in the same way as at ``pix_sof``
(see `Cancel at pix_sof`_) and counts as skipped, and the row that was
fetching also counts as an overrun. The frame goes on with the next row, so
line ``y`` + 4 never overwrites a word that a row still reads.

Schedule bounds
---------------

The schedule is not cycle-exact. With ``F`` the cycle after the previous
row's last fetch (the cycle of ``pix_sof`` for the first row that goes in a
frame), ``D`` the cycle of the last beat of line ``y`` + 1, and ``k`` the
number of rows skipped since the previous row went, a row goes no earlier
than ``max(F, D + 1)`` and no later than ``max(F, D + 40) + 32 k``. When a
row's line ``y`` + 1 was complete 40 cycles before ``F`` and no row was
skipped since the previous go, the row goes exactly at ``F``, so rows of one
source line are fetched back to back.

A processed row ends no later than 160 cycles after its last fetch. After a
cut in cycle ``X``, the next row goes no earlier than ``max(X, D + 1)`` and no
later than ``max(X + 30, D + 40) + 32 k``.

Skipped and cancelled rows
--------------------------

A *skipped* row (statically invalid or late) has no fetches and no records.
Its background word is written with ``bg_default`` in all eight segments,
and it adds one to the skipped-row count. A skipped row's setup occupies
row setup for at most 32 cycles.

A *cancelled* row (at ``pix_sof`` or by line ``y`` + 4) stops its fetches.
Its records that have not yet entered the FIFO are discarded, so the records
that reached the FIFO (delivered or dropped) are the first records of the row
in order, possibly none. Its background word is not written, and it adds one
to the skipped-row count.

Cancel at pix_sof
-----------------

An accepted ``pix_sof`` ends the frame in this order:

1. Every row in progress is cancelled. A row is in progress from its go
   until it ends, which is when its last group has left the extraction unit
   and its background word is written in the same cycle. At most two rows
   (one fetching, one finishing) are in progress at a time.
2. Rows that have not gone are abandoned. They are not counted and their
   background words are not written.
3. The trailer of the ended frame is taken (see `Output FIFO and
   back-pressure`_). It includes the cancelled rows, the early-``pix_sof``
   error and every record dropped before it.
4. The swap loads the active set, ``bg_valid`` is sampled and the new frame's
   row 0 is read. No record of the new frame can enter the FIFO ahead of the
   trailer.

The first ``pix_sof`` after reset sends no trailer.

End of the row sequence
-----------------------

The row sequence of a frame ends (``rows_done``) when row 511 has gone or
been skipped. Row setup reads no table entry after that until the next
``pix_sof``. ``rows_done`` is set by reset and at the ``pix_sof`` of a
disabled frame, and cleared at the ``pix_sof`` of an enabled frame.
Row-table packets are refused while it is clear.

With a table that maps at most eight rows to each source line, at most 16
rows (those on the last two source pairs) can still be waiting when the last
pixel line completes, so the sequence ends within
16 x (512 + 32) + 512 x 32 = 25,088 cycles after it. A host that sends
row-table packets 26,000 cycles (13 line times) or more after the last pixel
line is never refused.

Cycle budgets
-------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Cycles
   * - Source line at 1080p60 and 135 MHz
     - 2,000
   * - One row, shared mode (512 columns over 4 lanes)
     - 128
   * - Eight rows in one line, shared mode, back to back
     - 8 x 128 + 32 = 1,056, leaving 944
   * - Row setup, table read to first fetch address
     - 28 (limit 32)
   * - Goal for ``row_cycles`` (eight rows a line)
     - 2,000 / 8 = 250

The fetch cycles of the rows of one source pair, plus 32 for the first
setup, must not exceed 2,000, or the later rows fall behind and become late.
In pair mode this allows seven rows a line (1,824 cycles) and in single mode
three (1,568). A pair-mode row needs ``step`` > 3.5, which occurs only near
the camera where the rows spread over several source lines. With the example
camera and a table spaced evenly in ``Z`` from 28.5 m to 5 m, a shared row at
28.5 m lies 0.125 source rows from its neighbour and a pair row at 7.6 m lies
1.76 source rows from its neighbour.

The testbench prints ``FIGURE row_cycles N``. ``N`` is the longest interval,
in cycles, between the transfers of the records of one painted line in two
consecutive output rows that use the same source rows, over a frame whose far
band maps eight rows to each source line, with ``pt_ready`` held high.

Line buffer
===========

The line buffer holds four source rows in eight RM_IHPSG13_2P_256x32 banks.
Port A writes and port B reads.

==================  ==========================================
Item                Value
==================  ==========================================
Bank of row r       ``(r & 1) * 4 + (b & 3)`` for word ``b``
Address             ``((r >> 1) & 1) * 120 + (b >> 2)``
Used addresses      0 to 239 of each bank
Slot of row r       ``r mod 4``
==================  ==========================================

Line ``r`` therefore overwrites line ``r`` - 4. The slots are not cleared at
``pix_sof`` or reset. After reset their contents are unknown.

In each fetch cycle the fetch engine forms the window base
``W = (ix_first) >> 2``, where ``ix_first`` is the source column (see
`Interpolation`_) of the first lane active in that cycle. The four banks of
row ``y``'s parity read words ``W`` to ``W`` + 3 (word ``W`` + ``j`` from bank
``(W + j) & 3``) and the four banks of row ``y`` + 1's parity do the same. A
word outside 0 to 479 is not read. Every ``B_DOUT`` bit is captured in a
register beside the macro with no logic between, and the 256 captured bits
reach the lanes through one more register stage.

Interpolation
=============

Output column ``c`` (0 to 511) of the row has the source position
``X = x0 + c * step`` (exact, signed, 1/4096 source columns), with
``ix = X >> 12`` and ``fx = X[11:8]``. ``S(r, x)`` is pixel ``x`` of line
buffer slot ``r mod 4``, or 0 when ``x`` < 0 or ``x`` > 1,919. The taps are:

* ``a = S(y, ix)``, ``b = S(y, ix + 1)``
* ``cc = S(y + 1, ix)``, ``d = S(y + 1, ix + 1)``

and the interpolated pixel is::

    h0   = a  * (16 - fx) + b * fx
    h1   = cc * (16 - fx) + d * fx
    q(c) = (h0 * (16 - fy) + h1 * fy + 128) >> 8

``q(c)`` is 8 bits. The fetch engine always hands the filter groups of four
columns (``4g`` to ``4g`` + 3, ``g`` = 0 to 127) in order, whatever the mode,
and every group carries its row number so that rows never mix.

Ridge filter
============

For column ``c`` and the row's width ``w`` (2 to 16), with ``h = w >> 1``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Box
     - Columns summed (``q``)
   * - centre ``C(c)``
     - ``c - h`` to ``c - h + w - 1``
   * - left ``L(c)``
     - ``c - h - w`` to ``c - h - 1``
   * - right ``R(c)``
     - ``c - h + w`` to ``c - h + 2w - 1``

``D(c) = 2 C(c) - L(c) - R(c)``, a signed 14-bit value. Column ``c`` is
*eligible* only if ``c - h - w >= 0`` and ``c - h + 2w - 1 <= 511``, so no box
reaches past the row's own columns 0 and 511. The eligible columns are
``h + w`` to ``512 - 2w + h``.

Threshold and background
========================

The background levels are stored per output row as one 64-bit word, segment
``k`` (columns ``64k`` to ``64k + 63``) in bits [8k+7:8k]. Row ``i`` is at
address ``i >> 1`` of background macro ``i & 1`` (two RM_IHPSG13_1P_256x64).

For column ``c`` of row ``i``, ``bg(c)`` is segment ``c >> 6`` of the word
last written for row ``i``, or ``bg_default`` when the frame's sampled
``bg_valid`` is 0. A column is *marked* when::

    eligible(c)  and  D(c) > 2 * w * t_c  and  C(c) > w * (bg(c) + t_b)

All three terms are compared as unsigned or signed integers without
truncation (``C`` <= 4,080, ``2 w t_c`` <= 8,160, ``w (bg + t_b)`` <= 8,160).

When a processed row ends (its last group leaves the extraction unit) the new
word is written at the row's address, segment ``k`` being
``(q(64k) + ... + q(64k + 63)) >> 6``. The word is read once at the start of
the row and written once at its end. A
skipped row writes ``bg_default`` to all segments, and a cancelled row writes
nothing.

Run extraction
==============

A run is a maximal sequence of marked columns of one row, from ``first`` to
``last``, with length ``n = last - first + 1``. It is reported when
``n >= max(run_min, 1)`` and either ``run_max`` = 0 or ``n <= run_max``.
Its peak is the largest ``D`` over its columns (at most 8,160). The records of
a row leave in ascending ``first``, and rows in ascending ``i``.

.. list-table:: Point record
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - [63:62]
     - kind
     - 2'b01
   * - [61:54]
     - frame
     - frame number
   * - [53:45]
     - row
     - output row ``i``
   * - [44:36]
     - first
     - first column of the run
   * - [35:27]
     - last
     - last column of the run
   * - [26:16]
     - reserved
     - 0
   * - [15:0]
     - peak
     - peak ``D``, unsigned

Record queue
------------

Extraction handles a row one group of four columns at a time and passes at
most one record a cycle towards the FIFO, through a queue of two entries. A
group can end two reported runs, so the queue can overflow. In every cycle:

1. The entry at the head of the queue leaves, whether the FIFO takes its
   record or the record is dropped there (see `Output FIFO and
   back-pressure`_).
2. The reported runs that end in the group handled in that cycle enter in
   ascending order. The end of the row travels with the last of them, or
   takes an entry of its own when the row's last group ends no reported run.
3. A record that finds both entries taken is dropped and counted as dropped,
   in the same way as a record that the FIFO refuses.

A cancel empties the queue. The groups of a shared-mode row are handled in
consecutive cycles. In pair and single mode they are handled every second or
fourth cycle, except that the last group of a row follows the one before it
in the next cycle. A shared-mode row that goes exactly at ``F`` (see
`Schedule bounds`_) after another shared-mode row has its first group handled
in the cycle after that row's last group. Between other rows the gap is not
specified, so a checker must allow both a held entry and an empty queue at
the start of a shared-mode row.

One entry is still held at the start of a cycle when the cycle before put two
entries into an empty queue or one entry behind a held one. The queue
therefore drops only the later record of a group that ends two runs while an
entry is held. In pair and single mode this can happen only at the end of a
row, where the ridge filter flushes the last groups in consecutive cycles
(a pair-mode row of width 2 dropped one record with ``pt_ready`` high in a
trial run, and the reference model gives the same drop). Such groups are
rare on a road picture, but with ``t_c`` and ``t_b`` at 0 on a noisy picture
about one row in ten loses a record even with ``pt_ready`` held high.

Status trailer
==============

One trailer is sent for each frame except the last one before reset, at the
next ``pix_sof``. Counts saturate at the largest value of their field.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Value
   * - [63:62]
     - kind
     - 2'b10
   * - [61:54]
     - frame
     - frame number of the ended frame
   * - [53:48]
     - merged
     - later frames merged into this trailer
   * - [47:38]
     - skipped
     - skipped rows, cancelled rows included
   * - [37:26]
     - dropped
     - records not written to the FIFO for lack of room, behind a waiting
       trailer, or for a full extraction queue
   * - [25:20]
     - stream_errors
     - long lines, short lines, early ``pix_sof``
   * - [19:14]
     - rejected
     - rejected packets
   * - [13:8]
     - overruns
     - late rows and the row that line ``y`` + 4 cuts while it fetches
   * - [7:5]
     - reserved
     - 0
   * - [4]
     - table_accepted
     - a row-table packet was accepted in the frame (revision B1)
   * - [3]
     - threshold_accepted
     - a threshold packet was accepted in the frame (revision B1)
   * - [2]
     - camera_accepted
     - a camera packet was accepted in the frame (revision B1)
   * - [1]
     - bg_default
     - the frame was enabled and its sampled ``bg_valid`` was 0
   * - [0]
     - disabled
     - the frame was not enabled

Every event is counted in the frame during which it happens, from the beat
after the frame's ``pix_sof`` up to and including the next ``pix_sof``, so the
early-``pix_sof`` error, a packet cut by ``pix_sof`` and the rows cancelled at
``pix_sof`` count in the frame that ends there. A short line 0 that ends on
its own ``pix_sof`` beat counts in the new frame. Records discarded with a
cancelled row are not counted as dropped.

The three accepted flags follow the same rule. A packet counts as accepted in
the cycle of its check beat, when every condition in `Acceptance`_ holds, and
its flag is set in the trailer of the frame in which that beat arrives. A
``pix_sof`` ends any packet, so the check beat always comes before the next
``pix_sof`` beat. A check beat in the cycle just before the ``pix_sof`` beat
therefore still sets its flag in the trailer of the frame that ends at that
``pix_sof``, although a camera or threshold packet takes effect only in the
new frame. A row-table packet sets its flag when it is accepted, whether or
not it completes the table (for example the upper half sent before the lower
one). A packet that is not accepted sets no flag. This includes a camera
packet that fails only its field checks and a row-table packet refused at its
header while rows are running. A disabled frame reports its flags as an
enabled one does. Reset clears the flags, and since the frame that runs at
reset sends no trailer, a packet accepted before reset never shows in any
trailer.

Revision A's RTL and testbench are the frozen sources with ``eco/a.patch``
applied to a copy in the build folder (``make sources-a``), and every later
revision's patches apply after it. In the patch the receiver and row setup
send the stream-error and overrun events as a count of up to two a cycle
(``ev_stream_error`` and ``ev_overrun`` are two bits wide), so that two
events of one frame in one cycle both count and no event waits for a later
cycle, where it could merge with another or count in the next frame. The
patch also adds cases of two events in one cycle to the testbench's runs
``stream_errors`` and ``same_cycle``.

The frozen sources (the RTL, the reference model and the testbench) have no
flags. Revision B1's change to all three is the patch ``eco/b1.patch``, which
``make sources-b1`` applies after ``eco/a.patch`` to a copy in the build
folder, and revision B1 is synthesized, simulated, proved and signed off
from that copy alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Revision
     - Trailer bits [7:2]
   * - A, B
     - always 0
   * - B1
     - [4:2] as above, [7:5] always 0

Output FIFO and back-pressure
=============================

The FIFO holds 256 entries in two RM_IHPSG13_2P_256x32 banks (low and high
32 bits of a record), written on port A and read on port B. ``free`` is the
number of unoccupied entries. Up to four words wait behind it on their way to
the point port: the macros' read output and three registers, the last two of
which form the output stage.

* A record is written when ``free`` >= 2. Otherwise it is dropped and counted
  for its own frame.
* A trailer is written when ``free`` >= 1. Otherwise it waits in extraction,
  in the waiting-trailer register of ``lmd_extract`` (``wait_valid`` and the
  ``wait_*`` fields), and not in the FIFO.
* While a trailer waits, every record is dropped and counted for its own
  frame, and the waiting trailer is written as soon as ``free`` >= 1.
* A trailer that finds another waiting merges into it. Counts are added
  (saturating), ``merged`` becomes the waiting value plus one plus the new
  trailer's own ``merged``, the flags (bits [4:0]) are ORed, and the frame
  number stays the waiting one's.

The waiting trailer is reset by ``rst_sync_n`` with the rest of extraction,
not by the FIFO's ``srst_n``. When ``rst_n`` falls it is therefore cleared at
once, while the FIFO and its output stage run on until ``srst_n`` asserts.

So the records that the port delivers are, frame by frame, an in-order
subsequence of the records that the model produces, and for every frame the
delivered and dropped records add up to the model's count (counting a
cancelled row's records up to the cut). A trailer always follows the last
delivered record of its frame and precedes the first of the next.

The point port transfers a record at a rising edge with ``pt_valid`` and
``pt_ready`` both high. ``pt_valid`` and ``pt_data`` come from flops, and
once ``pt_valid`` is high it stays high with ``pt_data`` unchanged until the
transfer, except for reset. ``pt_ready`` acts on the output stage's load
enables in the same cycle without a register, so the port can move one record
every cycle. An entry is never read in the cycle in which it is written.

Reset
=====

The block has one clock domain, so ``rst_n`` resets all of it. ``rst_n`` is
active low, and two copies are made by ``lmd_reset_sync``:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Copy
     - Assertion, release
     - Logic
   * - ``rst_sync_n``
     - asynchronous, after two rising edges
     - everything except ``lmd_out_fifo``
   * - ``srst_n``
     - at the second rising edge, after two rising edges
     - ``lmd_out_fifo`` (both FIFO sides and the output stage), used as a
       synchronous reset

With ``test_mode`` high both copies follow ``rst_n`` directly. ``rst_n`` must
stay low for at least four rising edges, so that both copies assert.

When ``rst_n`` falls, ``rst_sync_n`` clears every unit except the output
FIFO at once. The output FIFO keeps running until ``srst_n`` asserts after
the second rising edge that samples ``rst_n`` low, and clears at the third.
An offered record is therefore either transferred whole at one of those
edges or withdrawn at an edge, and the port changes only at rising edges. A
write into the FIFO torn by the asynchronous clear of the extraction unit can
never be offered, because an entry reaches the output stage no sooner than
two edges after its write, by which time ``srst_n`` has cleared the FIFO.

For the release, let ``E1`` be the first rising edge at which ``rst_n`` is
sampled high. Both copies rise after ``E2``. Beats sampled at ``E2`` and
before are ignored. The beat at ``E3`` is the first accepted, and the
receiver then discards beats until ``pix_sof``, so a ``pix_sof`` at ``E3``
starts frame 0. ``pt_valid`` is 0 from ``E3`` until the first record or
trailer reaches the output stage, and ``pt_ready`` may take any value.

Reset clears the flags (``camera_valid``, ``table_complete``, ``bg_valid``),
the configuration sets, the frame number and all counts. It does not clear
the row table, the line buffer or the background macros. Every record and
trailer not yet transferred is lost.

Clocking, modes and test
========================

There is one clock, ``clk`` (SDC clock ``core_clk``).

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - Mode
     - Period
     - ``scan_en``, ``test_mode``
     - Use
   * - ``func``
     - 7.407 ns (135 MHz)
     - 0, 0
     - normal operation
   * - ``shift``
     - 40 ns (25 MHz)
     - 1, 1
     - scan shift, ``rst_n`` held high

Every flop is a scan flop (sg13g2_sdfrbp_1), in eight chains of 610 to 613
flops (4,888 in all) from ``scan_in[n]`` to ``scan_out[n]``. The flops are
swapped in after the floorplan and stitched by location after a first global
placement. In RTL ``scan_out`` is tied to 0.

Clock gates are ``lmd_clock_gate`` cells (sg13g2_slgcp_1) with ``SCE`` on
``scan_en``, one for each lane, one for the ridge filter, one for row setup
and one for the pending configuration. Each gate is placed beside its
registers, and the tree builder balances the gated branches against the free
ones. Revision C1 adds 14 more (see `Clock gating`_).

Timing budgets
==============

The budgets below are for ``func`` at the slow corner (1.08 V, 125 C) with
0.2 ns setup uncertainty and 5% derate on data paths.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Derivation
     - Left for wire and skew
   * - Line-buffer read
     - 7.407 - 0.2 - 5.55 x 1.05 - 0.25 (capture setup)
     - 1.13 ns
   * - Pixel inputs to first flop
     - 7.407 - 3.0 - 0.2
     - 4.2 ns, no logic
   * - ``pt_valid``, ``pt_data`` from flops
     - 7.407 - 4.81 - 0.2
     - 2.4 ns for clock-to-output, the wire to the pin and the register's
       offset from the mean clock arrival
   * - ``pt_ready`` to output stage load
     - 7.407 - 4.81 - 0.2 - 0.3 (setup)
     - 2.1 ns for buffering and a mux select
   * - Register to register
     - 7.407 - 0.2 - 0.45 (clock to output) - 0.3 (setup) = 6.46, less 5%
       = 6.13, less 0.18 (scan mux) and 0.6 (global-route pessimism) = 5.35
     - logic capped at 4.5 ns at synthesis, leaving 0.85 ns

The read path has no logic between ``B_DOUT`` (5.25 to 5.55 ns after
``B_CLK``) and its capture register, which stands at the macro's pin edge.
The tree may clock a bank's read port up to 0.4 ns before its capture
registers, since the macros' address and enable inputs need little setup,
and never after them. The tree builder does not balance the banks against
their registers (in release 1.0 it clocked them 0.16 to 0.28 ns late), so
the clock-tree stage takes each bank's ``B_CLK`` one level up the tree, and
the clock skew script fails a layout whose read clock is outside 0 to
0.4 ns ahead of any of the bank's 32 capture registers at any corner. Each
captured window bit drives eight tap selections and a scan input, nine
loads against a fanout limit of eight, so these nets are buffered at the
channel's east end.

The budgets count from the clock's mean arrival at the registers, as the
constraints set the port delays, so insertion delay is charged only where it
differs from the mean. The row-table read (``A_DOUT`` to ``entry_q``) is
like the line-buffer read with a choice between the two macros after
``A_DOUT``. It was the worst setup path of release 1.0; with the two macros
facing, the worst is ``pt_ready`` into the output FIFO (see `Results`_).

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle whose core is at 52% utilization. The
utilization counts the standard cells, with scan flops and tie cells, and the
macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - RM_IHPSG13_2P_256x32 (line buffer, FIFO)
     - 10
     - 702.83 x 136.97
     - 962,666
   * - RM_IHPSG13_1P_256x32 (row table)
     - 2
     - 416.64 x 118.78
     - 98,977
   * - RM_IHPSG13_1P_256x64 (background)
     - 2
     - 784.48 x 118.78
     - 186,361
   * - Total
     - 14
     -
     - 1,248,004

The first synthesis gave 468,574 um2 of standard cells, and the scan flops
add 16.3 um2 each over their plain twins, so the cells with scan flops and
tie cells come to 548,584 um2. The floorplan script derives the outline from
the netlist it reads: (548,584 + 1,248,004) / 0.52 = 3,454,977 um2 of core,
which a 3:2 die with a 20 um core margin reaches at 2,330.40 x 1,553.58 um
(rounded up to the row and site grid). The height solves
(1.5 h - 40)(h - 40) = 3,454,977 at h = 1,551.0 um and rounds up to a
multiple of the 3.78 um row (411 x 3.78 = 1,553.58), and the width is 1.5 h
rounded up to the 0.48 um site. The core is 2,290.40 x 1,513.58 um, and its
rows cover 2,290.08 x 1,508.22 um (3,453,944 um2), against which the
floorplan check measures 52.0% at the floorplan and 53.7% after placement.

The RTL is ready to freeze at commit 45e9530, and this outline freezes with
it.

Placement
---------

Release 1.0 stood the line buffer as two columns of two facing pairs in the
middle of the west half. Every net between the areas north, south, east and
west of that stack had to cross it, and over the banks only Metal5 and
TopMetal1 are free. On that layout 1,300 driver-to-load connections crossed a
bank (scan, the reset and scan-enable trees, write and read paths, and 966
connections on nets that repair had split), and their slew kept revision B
over its 0.8 ns limit (run records 08 and 10). Release 1.1 places the line
buffer where nothing has to cross it:

* The eight banks stand as one column against the west edge, as four facing
  pairs (lower bank MX with pins up, upper bank R0 with pins down) around a
  channel each. The pairs stand back to back, two halos (8 um) apart, so the
  four channels take what the core height leaves, and each channel opens
  east, towards the lanes. The read data and the write nets enter and leave
  at that end, and no other net has anything west of the column.
* Each channel is a fence that holds only fixed cells and their repeaters:
  the 32 capture registers of each bank, one per B_DOUT pin in the row next
  to the pins, the macros' tie cells in the second row, the buffers at the
  channel's ends (below) and the repeaters of nets whose loads all lie in the
  channel.
* A net that enters a channel gets one buffer at the channel's east end,
  which drives that channel's bank pins. A capture register drives its loads
  outside the channel through a buffer at the east end, with a repeater
  halfway when it stands more than 300 um in. The pixel ports' buffers stand
  at their channel's west end and drive a buffer at its east end. These
  buffers are fixed. Left to the repairs, buffers meant for a channel were
  legalized out of the fence and back, and one write-data bit went through
  80 buffers.
* The lanes, the ridge filter, threshold and extraction fill the area east of
  the column. The row table stands on the north edge east of the column,
  past a 40 um street, as a facing pair around a 60 um channel: an entry
  bit chooses between the two macros' ``A_DOUT`` pins of one bit, which
  then stand across the channel from each other (side by side they stood
  437 um apart, and the read was the worst setup path). The background pair
  stands on the east edge midway between the FIFO pair and the north edge,
  its channel open to the threshold's logic. The output FIFO pair stays in
  the south-east corner with the output stage in its channel.
* Pixel pins are on the west edge at the two middle channels' west ends
  (``pix_data[15:0]`` at the second channel, the rest at the third), the
  point port on the east edge at the FIFO channel, and clock, reset, test and
  scan pins on the south edge midway between the column and the FIFO pair.

The floorplan script places the macros 10 um from the core edge; the rows
cover 1,508.22 um of height. The column and the macros around it take these
sizes:

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - Item
     - Derivation (um)
     - Size (um)
   * - Line-buffer channel
     - (1,508.22 - 2 x 10 - 8 x 136.97 - 3 x 8) / 4, to 0.01 um
     - 92.11
   * - Line-buffer column, height
     - 8 x 136.97 + 4 x 92.11 + 3 x 8
     - 1,488.20
   * - Line-buffer column, width
     - one bank
     - 702.83
   * - Street between the column and the row table
     - set
     - 40
   * - Row table pair with its channel
     - 2 x 118.78 + 60
     - 297.56
   * - FIFO pair with its channel
     - 2 x 136.97 + 100
     - 373.94
   * - Background pair with its channel
     - 2 x 118.78 + 80
     - 317.56
   * - Background pair's lower edge above the FIFO pair
     - (1,508.22 - 10 - 10 - 373.94 - 317.56) / 2
     - 398.36

The place-macro command moves a macro by up to 2.7 um to put its pins on
tracks, and the script reads the macros' edges back from where they landed.
The slivers of rows between the column and the core's west, south and north
edges are blocked for cells, since a cell there reaches nothing but over a
macro.

The floorplan study (run record 10) laid out this arrangement and one that
keeps two columns, with 72 um streets between the columns and between the
pairs for repeaters and Metal5 supply stripes every 40 um over the banks, to
global route. The column gave no connection of scan, the trees, the capture
registers or the clock across a bank, 3 global-routing edges over the
adjusted capacity against 423, a worst slew of 0.64 ns against 1.41 ns on the
corrected estimate at the slow corner, and +0.18 ns of setup against
-0.87 ns.

The reset and the scan enable are driven by trees of eight loads a buffer
at most, built after the first placement. A leaf groups only loads of one
channel or of the open area, and a buffer's loads lie within 150 um at the
leaves and twice that at each level above, under one root buffer, so that
no branch is long and none runs over a bank. Every port has a buffer.

Macros are placed by a script that finds them by cell name, in R0 or MX only,
with 4 um halos. The CI floorplan check holds the placed layout to the
outline, utilization, keep-outs, pin sides, macro orientation, the facing
pairs with channels of 80 to 100 um, the scan chains and the layers, and
reports utilization by region, which must stay under 60%. The traffic count
(``scripts/stack_traffic.py --strict``) fails if a scan connection or a tree
branch crosses a bank.

Repair targets
--------------

Revision A's own limit is 1.2 ns of slew, but its flow repairs to revision
B's 0.8 ns, so that B's ECO is spent on hold. Repair in placement, clock
tree and global routing keeps 20% of margin (0.64 ns), and the repair rounds
after routing 25%. Every stage that estimates or extracts parasitics does so
as sign-off does: the placement and global-routing estimates take the
platform's layer resistance and capacitance with sign-off's scaling of the
capacitance (1.12 at the slow corner, 0.88 at the fast one) and the
technology LEF's via resistance (20 ohm a cut on Via1 to Via4, ten times the
platform's), and the rounds after routing read the extraction at those
corners.

Repair leaves no wire longer than 400 um between a driver and its loads. The
weakest driver that repair leaves on a net is about a sg13g2_buf_1, whose
output slews 0.55 ns into 86 fF at the slow corner (6.2 ns/pF). On Metal3 at
that corner (1.54 ohm/um and 0.205 fF/um), 400 um of wire is 82 fF at the
driver and 0.9 x r x c x L^2 = 0.045 ns more along the wire, 0.59 ns in
all, within 0.6 ns. A sg13g2_buf_2 reaches the same at 680 um and a
sg13g2_buf_4 at 960 um.

Spare cells
-----------

The base layout of revisions A and B carries spare cells, so that a
functional change found after the base masks are fixed can be made in metal
and via layers alone. Revision B1 is such a change. The population follows a
rule that does not depend on any change, and ``flow/spares.tcl`` applies it
after the first global placement.

The count is 2% of the logic cells of the first placement (the middle of the
1 to 3% that is common practice), rounded up to whole clusters. A cluster
holds 30 spares: 24 logic spares shared among the classes of the design's
own logic in proportion to its cells, two of each class at least, with the
largest remainders rounded up, and four buffers and two delay cells that
serve as repeaters and hold delay. With 25,526 logic cells (run record 15)
the rule gives 18 clusters, 540 spare cells.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 36

   * - Spare cell
     - Class in the logic
     - In a cluster
     - Share of the logic cells
   * - sg13g2_sdfrbp_1
     - flops
     - 4
     - 18.9%
   * - sg13g2_a21oi_2
     - and-or (a21oi, a22oi, a221oi, a21o)
     - 7
     - 28.3%
   * - sg13g2_o21ai_1
     - or-and (o21ai)
     - 2
     - 11.4%
   * - sg13g2_nand2_2
     - nand and and
     - 3
     - 14.7%
   * - sg13g2_nor2_2
     - nor and or
     - 2
     - 11.2%
   * - sg13g2_xor2_1
     - xor and xnor
     - 2
     - 6.0%
   * - sg13g2_inv_2
     - inverters
     - 2
     - 9.5%
   * - sg13g2_mux2_2
     - multiplexers
     - 2
     - 0.0%
   * - sg13g2_buf_4
     - repeaters, 960 um of reach at 0.6 ns (see `Repair targets`_)
     - 4
     -
   * - sg13g2_dlygate4sd3_1
     - hold delay
     - 2
     -

``flow/spares.tcl`` prints the shares and the mix that it derives. A late fix
of this block's kind, such as a new status field, a count or one more
condition on a packet, touches a few registers and their input cones. How
many clusters it takes depends on how synthesis maps its cones onto the
mix: revision B1, 9 registers and 32 to 46 gates, took spares from 11 of
the 18 clusters (run record 16).

Clusters stand where the logic is. One cluster is held at the east end of
each line-buffer channel, where its capture registers and fan-out leave it,
because the channels are full and fenced and no spare fits in them. The
other clusters group the logic cells by nearest cluster, weighted by area
(twelve rounds of k-means, started from the cell nearest the middle and then
from the cell farthest from every chosen start). Each cluster is placed as
a block of seven rows (52.32 x 26.46 um) at the nearest free place to the
middle of its group, clear of fixed cells, the macros and the channels. In
the layout of run record 15 the farthest logic cell outside the channels is
314 um from a cluster. The farthest capture register, at the west end of a
channel, is 726 um from one, so that a change of the capture path must run
its wires along the channel on Metal1 to Metal3, where the banks block
Metal1 to Metal4.

Every spare has its own sg13g2_tielo on all of its data inputs, so that a
change cuts only that tie's net and no other spare's wiring. With its inputs
at 0 a NAND, NOR, AOI or OAI gate and an inverter drive 1, the rest drive 0,
and every output is open. The spare flops are clocked from the clock port
as ungated sinks of the tree, reset by the block's synchronized reset, and
scan enabled and chained by location like every other flop, so a change
alters none of the tree, the reset tree or the chains. A spare flop's
output carries only its chain, and its data input is tied. The gates and
ties are kept from the repairs (dont_touch). The flops are not, because the
tree builder must take them. Instances are named ``spare_NN_KIND_INDEX``,
their ties ``..._tie`` and the tie nets ``..._low``.

Sign-off's structure check takes instances named ``spare_`` as spares and
reports no constant output or unread input for them, and an allowance that
matches no finding fails that check. The configurations therefore list no
allowance for the spares (run record 14).

Routing and power
-----------------

The macros block Metal1 to Metal4, so signals cross them on Metal5 and
TopMetal1 only. Signal routing stops at TopMetal1, and TopMetal2 is left to
the chip. The power grid has Metal1 rails, Metal5 stripes that cross every
macro's Metal4 supply pins, and TopMetal1 straps that are the block's supply
pins. Static IR drop stays within 3% per rail.

The macros' grid reaches 4 um beyond each macro on its pin sides and 3 um
above and below it. The rows are cut 4 um from each macro, and the grid
builder keeps the core grid's vias about 0.25 um clear of the macros' grid,
so with 4 um on every side the first row's outer rail beside five macros
fell within that reach, depending on where the 3.78 um row pitch met the
macro's edge, and got no via up to the straps. At 3 um every such rail
keeps its vias (run record 15).

The street between the line-buffer column and the row table holds 31.68 um
of rows, less than the 34 um that a ``VSS`` and a ``VDD`` strap of 4 um at
30 um apart need, so only the ``VSS`` strap at x = 760.16 um reaches it. The
grid builder therefore adds a short ``VDD`` strap in the street, at
x = 744.74 um, in two pieces beside the two row-table macros. They feed the
buffers and flops in the street and are supply pins like the other straps.
Removing them would need a wider street, a change of the floorplan. The drops of the block and
the chip add, so the block's own share is stated in the integration notes,
section Power.

Revision B1
===========

Revision B1 is revision B with the trailer flags (`Status trailer`_), made
as a metal-only ECO on revision B's routed layout: the same cells in the
same places, fill included, with only the wires of Metal1 to Metal3 and
the vias between them changed. ``make eco-b1`` runs these steps from B1's
copy of the frozen sources with ``eco/a.patch`` and ``eco/b1.patch``
applied:

#. B1's copy of the RTL is synthesized by the same script as A's.
#. ``scripts/eco_cones.py`` simulates revision B's routed netlist and the
   new netlist on the same 2,048 random values of their registers (matched
   by name), macro outputs and inputs. A register or macro input whose
   value differs from B's is a changed point, and so is every input of a
   register that B lacks. Each changed point's input cone is traced back
   in the new netlist until a net whose values, or their complement, some
   net of B carries, so that the patch reuses B's logic. A register output
   is taken from its free pin (``Q`` or ``Q_N``) where B leaves one.
#. Synthesis maps the cones onto the spare types in two ways: with every
   spare gate type, and with two-input gates, multiplexers and inverters
   alone.
#. ``scripts/eco_patch.py`` gives each mapped cell and each new register a
   spare of its type, near the logic that it joins, and keeps the mapping
   with less estimated wire. A net's estimate counts the loads and wire
   that a base net already has, and wire past its driver's reach costs ten
   times its length. Spare buffers are added: one beside each changed SRAM
   input, where B had its own driver, behind a spare delay cell where that
   driver was a hold delay; one where a base net would pass the kit's
   fanout of 8; and one (or two inverters) beside the driver of any net
   longer than that driver's reach. The reaches follow `Repair targets`_
   less the detours of wires held to Metal1 to Metal3: 800 um for
   sg13g2_buf_4, 500 um for the spares of drive 2, 300 um for the flops and
   250 um for the spares of drive 1. A changed point that B reaches through
   a chain of one-load buffers (hold and slew buffers) is taken up the chain
   as far as the net that it leaves lies on Metal1 to Metal3, so the chain
   stays and that net's wires can go.
#. The patch is applied to B's database, and every net that it does not
   touch is written with fixed wires. The router then works on the new
   nets and the nets that lose pins, and adds branches to the base nets
   that gain pins, on Metal1 to Metal3 alone. Where a held wire blocks a
   spare's pin, the held net is let move if its wires lie on Metal1 to
   Metal3 and it is no clock, reset-tree or scan-enable net, and the spare
   is left out otherwise, and the routing is tried again (up to six
   times).
#. The routed DEF gets B's wire types back, and ``splice`` fails if any
   wire differs on a frozen layer, any cell, pin or supply wire differs, or
   a clock or tree net gains more than metal patches.
#. The layout is extracted at sign-off's corners, and the stage fails on
   any setup, hold, slew, capacitance or fanout miss, since spares alone
   must close the patch.

The changed masks are Metal1, Via1, Metal2, Via2 and Metal3. Metal4 and
above, Via3 and above, and every base layer are held, and sign-off's frozen
check compares them with revision B (``signoff/lmd_b1.toml``). A first
route with every layer open, in the database's own incremental session,
put branches on Metal4, Metal5 and TopMetal1 and moved 15 untouched nets
on those layers to make way, so that eleven masks changed (run record 16).

Revision C
==========

Revision C is the 160 MHz grade of revision B. It has B's function, cycle for
cycle at every port, and is laid out again from the RTL at a 6.250 ns period
with B's margins (hold 60 ps, slew 0.8 ns, setup uncertainty 0.2 ns). It keeps
B's die (2,330.40 x 1,553.58 um) and B's pin positions, so that it takes B's
place in the chip's floorplan, and it carries the spare population by the
base's rule. The port budgets stay in nanoseconds (pixel stream 3.0 ns in,
point port 4.81 ns each way), because the chip's wires and the DMA arbiter
do not shorten with the block's clock, and the cycle budgets stay in cycles
(row setup 32, eight rows in 2,000 cycles). B1's flags are not in C.

``make layout-c`` builds C with the same stage scripts as A, which choose by
the revision (``LMD_REVISION=C``) where C differs: the constraints, the die
and pins taken from B's routed DEF, the read clocks, the capture and port
registers' places and the point port's clock. C's RTL is A's with
``eco/c.patch`` applied after ``eco/a.patch`` to a copy (``make sources-c``).

Read clocks
-----------

The SRAMs' read is the grade's ceiling. The kit's slow Liberty gives 5.15 to
5.57 ns from ``B_CLK`` to ``B_DOUT`` for the two-port macros and 5.02 to
5.46 ns from ``A_CLK`` to ``A_DOUT`` for the single-port ones, over its whole
table. At the clock slew and load of this layout (0.05 to 0.18 ns, 10 to
20 fF) the two-port read is 5.34 ns, 5.61 ns with the 5% derate, and the
single-port read 5.18 ns, 5.44 ns derated. The capture register's setup is
0.33 to 0.44 ns (sg13g2_sdfrbp_1 at the slow corner, by the slew at its D
pin). A two-port read whose register stands at the pin with no gate between
(the line buffer, and C's output FIFO) leaves 6.25 - 0.2 - 5.61 - 0.33 =
0.11 ns for the wire. The row table's read has its choice between the two
macros (two NAND gates, 0.29 ns) ahead of the register, which leaves
6.25 - 0.2 - 5.44 - 0.29 - 0.37 = -0.05 ns, and the background word's load
is one gate. Every macro whose read data are captured in the next cycle
therefore takes its read clock ahead of its capture registers:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Bound
     - Derivation
     - Value
   * - Least lead
     - the row table's -0.05 ns and 0.05 ns for the wire, with 0.05 ns to
       spare
     - 0.15 ns
   * - Most lead
     - the macros' enables need up to 0.97 ns of setup at the slow corner
       (``A_MEN``, ``B_REN``), so their paths from flops keep
       6.25 - 0.2 - 0.97 - 0.4 = 4.68 ns; the capture register's hold at
       the fast corner keeps 1.84 x 0.95 - 0.4 - 0.06 = 1.29 ns
     - 0.40 ns

The window holds at the slow corner against the earliest and the latest of
each macro's capture registers, which are the ends of the timed paths from
its read-data pins. The clock-tree stage (``flow/read_clocks.tcl``) gives
the capture registers of each of the ten two-port macros a capture group
of their own and hangs the macro's ``B_CLK`` on it, as E's tree stage
does (section Revision E, Clock tree). It hangs the ``A_CLK`` pin of each
row-table and background macro on a buffer of its own, driven from the
tree net whose arrival puts the macro a third of the way into the window
from its early end, and stops if none falls inside it. The aim is off the
middle because the routed tree runs the capture registers' branches about
0.15 ns further ahead than that stage's estimate (run record 20). Only
nets that reach the clock port through buffers alone are taken, so that no
macro runs on a gated clock, and no tap goes on a capture group's net. The
write ports stay where the tree put them. After routing, the read-clock
stage of C1 (section Clock tree for power) measures the leads and moves
the single-port macros' taps into the window. The clock skew check fails a
layout whose read clock is outside the window.

The capture registers of the line buffer are fixed at their pins as in A.
Those of the other macros (the output FIFO's read register, the row table's
entry register and the background words) are reached through up to two
gates, and
the placement stage fixes them at the nearest free sites to the mean of the
pins that they sample (``flow/capture_place_c.tcl``), outside the rows that
the macros' tie cells take.

Point port
----------

At 6.250 ns each side of the point port's output register has
6.25 - 4.81 - 0.2 = 1.24 ns, and both sides count from the mean clock
arrival. In the frozen RTL ``pt_ready`` selects the next state of all 196
registers of the output stage. C's first run (run record 19) gave, at
global routing:

.. code-block:: text

      64   -0.600  pt_ready -> u_out_fifo.head_data[*]
      64   -0.569  pt_ready -> u_out_fifo.next_data[*]
      60   -0.442  pt_ready -> u_out_fifo.held_data[*]
       4   -0.540  u_out_fifo.u_high.u_macro/B_DOUT[*] -> u_out_fifo.held_data[*]

and the sum of the input and output sides at one head register was
-0.3 ns, so no placement of its clock closes it. C's RTL change
(``eco/c.patch``) rewrites the output stage so that ``pt_ready`` reaches the
head (the 65 registers that drive ``pt_valid`` and ``pt_data``) and one more
register, its registered copy:

* The head's next state is a choice by ``pt_ready`` between two values
  formed from flops: the front entry (taken) and the head itself, or the
  front entry when the head is empty (refused). Reset is folded into both,
  so ``pt_ready`` drives only the selects of 65 multiplexers.
* The stage behind the head keeps the frozen stage's queue as a front entry
  (the word that the head takes next) and a second entry. Each of them, and
  the macro output's valid bit, registers its next state both for a head
  that is taken and for one that is refused, and the registered
  ``pt_ready`` selects between the two after the flops.
* The macro output is captured in one register per bit in every cycle,
  with no gate ahead of it (the macro holds its output until the next
  read). Each entry registers whether it keeps a word or takes the read,
  and the choice is made after the flops.

Every latency, the read issue, ``free`` and every word on ``pt_data`` (also
while ``pt_valid`` is low) are the frozen stage's in every cycle. A proof by
induction of C's module against the frozen one shows it (``tests/formal``),
and the testbench runs unchanged on C's RTL. The stage grows from 196
to 331 flops.

The placement stage fixes the 65 head registers and their port buffers at
the nearest free sites to their pins, and the clock-tree stage clocks them
0.3 ns after the mean arrival through buffers before their clock pins, so
that the input side gains what the output side, with its register at the
pin, can give. Sign-off holds the port registers within 0.5 ns of the mean.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Derivation
     - Left for wire and skew
   * - SRAM read, no gate
     - 6.25 - 0.2 - 5.61 - 0.33 + lead
     - 0.26 to 0.51 ns
   * - ``pt_valid``, ``pt_data`` from flops
     - 6.25 - 4.81 - 0.2
     - 1.24 ns for clock-to-output, the port buffer and the register's
       offset from the mean
   * - ``pt_ready`` to the head's load
     - 6.25 - 4.81 - 0.2 - 0.42 (setup at a slow D pin)
     - 0.82 ns for the input buffer, a tree of 65 loads and a multiplexer
       select, plus the register's offset from the mean
   * - Register to register
     - 6.25 - 0.2 - 0.45 - 0.3 = 5.30, less 5% = 5.03, less 0.18 (scan
       mux) and 0.6 (global-route pessimism) = 4.25
     - synthesis at 6.250 ns with 0.18 ns of margin on every register

Both point-port rows count from the mean arrival at the reference
register, and the 5% derate also reaches the two clock paths, early on one
and late on the other. At about 1.6 ns of insertion that takes some
0.16 ns from the sum of the two sides, 2.48 ns, which leaves about 0.3 ns
once the head's clock-to-output, the port buffer, the input tree and the
head's setup are paid.

The repair targets of `Repair targets`_ are kept. The slew limit is B's
0.8 ns, to which A's flow already repairs, and the 400 um wire bound follows
from it, not from the period. The setup margins of the repairs are in
nanoseconds (0.05 ns in placement and the tree, 0.02 ns at global routing,
0.3 ns after routing) and are 1% to 5% of the shorter period.

Outline and floorplan
---------------------

The floorplan stage takes the die and every pin's layer, size and place from
B's routed DEF (``LMD_OUTLINE_DEF``), so the core, the macro places, the
channels and the power grid follow from B's outline exactly as in A. C's
synthesized cells and macros fill 52.2% of the core at the floorplan.
Sign-off's frozen check holds C's pins, pin order and outline to B's.

Revision C1
===========

Revision C1 is revision C with more clock gating. It keeps C's function,
limits, outline and pins, and every output bit (``pt_valid``, ``pt_data``
and ``scan_out``) is C's in every cycle after reset, whether a record is
offered or not. Its RTL is C's with ``eco/c1.patch`` applied after
``eco/a.patch`` and ``eco/c.patch`` (``make sources-c1``), and the
testbench judges it as it judges C.

Clock gating
------------

A register group is gated only where no output can tell, and every gated
group is of one of two kinds:

* First kind: in every gated cycle the register would load its own value,
  because its load condition cannot be true while the enable is low.
* Second kind: a value that the register would load in a gated cycle is
  never used by any output before the register's next load.

Every gate is an ``lmd_clock_gate`` with ``SCE`` on ``scan_en``, so in
``shift`` every gate is open and the chains shift as in C. Every enable is
an OR of register outputs and of its unit's reset (``rst_sync_n`` low, or
``srst_n`` low in the output FIFO), so a gate is open while reset is held.
This matters because the testbench holds ``rst_n`` low from time zero with
no falling edge, so reset acts only at clock edges. A gated register keeps
its own load condition in its RTL, and a gate that is held open therefore
changes no register. No latency of C changes.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 16 32

   * - Gate
     - Registers (flops)
     - Kind
     - Enable
     - Why no output can tell
   * - ``u_config.u_active_gate``
     - ``frame_lines``, ``y_h``, ``x_c``, ``f_h``, ``f_x``, ``bg_default``,
       ``t_c``, ``t_b``, ``run_min``, ``run_max``, ``frame_enabled`` (110)
     - first
     - ``frame_sof``
     - the active set loads only at the swap, which is ``frame_sof``
   * - ``u_stream_rx.u_shadow_gate``
     - ``shadow_w0`` to ``shadow_w3`` (84)
     - first
     - ``packet_open``
     - they load only on payload beats, which come only in an open packet
   * - ``u_stream_rx.u_beat_gate``
     - ``packet_check`` (32)
     - first
     - ``beat_valid``
     - it loads only on header and payload beats
   * -
     - ``beat_data_q`` (32)
     - second
     - ``beat_valid``
     - it is read only as the source of ``lb_wr_data`` under
       ``pixel_write`` and as the row table's write data under
       ``tbl_wr_en``, and both follow a beat by one cycle
   * - ``u_stream_rx.u_write_gate``
     - ``lb_wr_data`` (32)
     - second
     - ``pixel_write``
     - a bank writes it only under ``lb_wr_en``, which is ``pixel_write``
       one cycle later
   * - ``u_threshold.u_first_gate``
     - ``row_word`` (64)
     - first
     - ``rg_first``
     - it loads only on a row's first group
   * - ``u_threshold.u_group_gate``
     - ``a_col``, ``a_row``, ``a_first``, ``a_last``, ``a_centre``,
       ``a_resp``, ``a_eligible``, ``a_w``, ``a_level``, ``a_contrast``,
       ``a_pixel_sum`` (163)
     - second
     - ``rg_present``
     - they are used only under ``a_valid``, which follows ``rg_valid``, and
       ``rg_valid`` needs the ridge filter's ``present_valid``
       (``rg_present``)
   * - ``u_threshold.u_compare_gate``
     - ``update_level`` (64), ``segment_accumulator`` (14)
     - first
     - ``a_valid``
     - they load only under ``a_valid``
   * -
     - ``th_col``, ``th_row``, ``th_first``, ``th_last``, ``th_mark``,
       ``th_resp`` (78)
     - second
     - ``a_valid``
     - extraction uses them only under ``th_valid``, which follows
       ``a_valid``, except ``th_mark[0]`` beside a row's last group, where
       ``e1_last`` masks it
   * - ``u_extract.u_held_gate``
     - ``e1_col``, ``e1_row``, ``e1_first``, ``e1_last``, ``e1_mark``,
       ``e1_peak`` (74)
     - first
     - ``th_valid``
     - they load only under ``th_valid``
   * - ``u_extract.u_run_gate``
     - ``open_start``, ``open_peak`` (22)
     - first
     - ``e1_valid``
     - they load only when a held group is processed, which needs
       ``e1_valid``
   * -
     - ``c_row``, ``c_first``, ``c_last``, ``c_peak`` (71)
     - second
     - ``e1_valid``
     - a candidate is queued only under ``c_valid`` or ``c_end``, which are
       set only from a processed group
   * - ``u_extract.u_queue_gate``
     - ``q_row``, ``q_first``, ``q_last``, ``q_peak`` (80)
     - second
     - ``c_valid[0]`` or ``q_record[1]``
     - a queued word reaches ``rec_data`` only under its ``q_record``, which
       is set only from a kept candidate or from ``q_record[1]``, and a
       second candidate never comes without a first
   * - ``u_fetch.u_engine.u_request_gate``
     - ``lane_x`` (104), ``delayed_valid`` (16)
     - first
     - ``busy``, ``row_go`` or ``requests_pending``
     - ``lane_x`` loads only on ``row_go`` or in a busy cycle, and every
       ``delayed_valid`` is 0 in a gated cycle
   * -
     - ``delayed_column``, ``delayed_fx``, ``delayed_fy``,
       ``delayed_left``, ``delayed_right`` (176), ``delayed_group`` (42)
     - second
     - ``busy``, ``row_go`` or ``requests_pending``
     - a stage is used only behind a request that issued in a busy cycle,
       and ``requests_pending`` is high in the cycle after every busy cycle
       and every cycle with a request in the delay line
   * - ``u_fetch.u_line_buffer.u_window_gate``
     - ``window_top``, ``window_bottom`` (256)
     - second
     - ``capture_done``
     - a lane uses a window byte only for a request whose bank read was
       issued two cycles before the window loads, and ``capture_done`` is
       that read followed through two registers
   * - ``u_out_fifo.u_second_gate``
     - ``front_kept_ready``, ``second_kept_wait`` (128)
     - second
     - ``second_valid_ready`` or ``second_valid_wait``, or ``srst_n`` low
     - each word is selected only under its hold bit (``front_hold_ready``,
       ``second_hold_wait``), which is ``second_valid`` of the cycle before
       or is set by reset
   * - ``u_out_fifo.u_front_gate``
     - ``front_kept_wait`` (64)
     - second
     - ``front_valid_ready`` or ``front_valid_wait``, or ``srst_n`` low
     - the word is selected only under ``front_hold_wait``, which is
       ``head_valid`` and ``front_valid`` of the cycle before or is set by
       reset

Note that the head loads the front entry also while ``pt_valid`` is low, so
``pt_data`` shows the FIFO's kept words in cycles with no record. Their gates
must be open in reset for that reason, or ``pt_data`` would show a word from
before reset where C shows 0.

The gates add three registers: ``requests_pending`` in the fetch engine and
``read_done`` and ``capture_done`` in the line buffer. The ridge filter gives
its ``present_valid`` to the threshold as ``rg_present``. In synthesis the
gated groups take 1,702 flops off the free clock, which keeps 1,107 of C1's
5,026 (C: 2,806 of 5,023), and the block has 21 gates against C's 7.

These registers stay on the free clock:

* The macro capture registers (the line buffer's ``captured``, the
  background's ``stored_word`` and the output FIFO's ``memory_q``), because
  their clocks must stay 0.15 to 0.40 ns behind their macro's read clock
  (see `Read clocks`_).
* The output FIFO's head, the 65 registers that drive ``pt_valid`` and
  ``pt_data``, which keep C's point-port timing.
* The fetch engine's ``read_address``, with ``read_enable`` and
  ``read_swap``, because they drive the address and enable pins of the
  early-clocked banks.
* Every valid bit, and the registers that load on events of their own: the
  stream receiver's input registers, ``table_complete``, ``coverage_end``
  and ``read_high`` in the configuration, the trailer, the event counts and
  the waiting trailer in extraction, and the row state of the fetch engine.

Clock tree for power
--------------------

C1's tree is built as C's, with two changes. Its two-port macros keep a
read-clock buffer each rather than a capture group, and the clock-tree
stage clusters sinks over up to 120 um instead of 60 um, still at most
eight to a leaf buffer, so that leaves are fuller and fewer. On C's placement this cut the
tree's power from 14.5 to 12.5 mW, and 90 um and 150 um drew more (run
record 25). The fanout limit of 8 and the 150 ps clock-pin slew at typical
hold as in C. Each gate is placed by its sinks and gets its own subtree,
which the tree balances against the free leaves.

A wider cluster spreads the arrivals of a bank's capture registers, and the
read-clock taps that the clock-tree stage picks from placement estimates
do not all hold on the routed wires. After routing, the flows of C, C1
and D therefore measure every macro's read-clock lead as the skew check
does and move taps until all 14 are inside the window, where a macro on
its capture group is only checked: first the leaf buffers that drive
only far capture registers, then each macro's first read-clock buffer,
then the size of the buffer that drives the macro pin. A tap goes only on a
free tree net driven by an ``sg13g2_buf_8`` or larger, within 800 um and
within the fanout limit. On D's layout the stage then moves the gates, at
most two, of each read path from a single-port macro that still misses
setup to the nearest free sites beside its capture register. Hold and the
macro input pins are then repaired again.

Revision D
==========

Revision D is revision C1 in a smaller slot of the chip. It has C1's
function, tests and limits, with the slot's die added to the limits, and
every edge keeps C1's pins in C1's order, so only the outline, the
floorplan and the pins' places are new. Its RTL is C1's (``eco/a.patch``,
``eco/c.patch``, then ``eco/c1.patch``), and ``make place-d`` and ``make layout-d`` lay it
out with the same stage scripts, given the slot's die (``LMD_SLOT_DIE``)
and the arrangement ``slot_column`` (``LMD_FLOORPLAN``). The floorplan stage
reads the pin order from C1's routed DEF.

Slot
----

The chip's floorplan gives D a 3:2 slot of 2,018.88 x 1,345.68 um
(2,716,766 um2, 75% of revision B's die), which is 356 rows of 3.78 um and
4,206 sites of 0.48 um. The 20 um core margins round up to the row and
site grid as in B, so the core starts at 22.68 um (6 rows) and 20.16 um
(42 sites) and ends at 1,323.00 um and 1,998.72 um, 22.68 um and 20.16 um
short of the north and east edges. The rows, 344 of them by 4,122 sites,
cover 1,978.56 x 1,300.32 um (2,572,761 um2).

C1's netlist has 563,380 um2 of standard cells with scan flops and tie
cells, and the macros take 1,248,004 um2, so D's rows are filled to
(563,380 + 1,248,004) / 2,572,761 = 70.4% at the floorplan, against 52.4%
in B's die. The floorplan check measures 70.4% at the floorplan and 73.5%
after the first placement.

Arrangement
-----------

D keeps the arrangement of A to C1 in the smaller core, with the
background pair moved:

* The line buffer stands as one column of four facing pairs against the
  west edge, 10 um from the core (lower bank MX, upper bank R0, pairs two
  halos apart). The channels take what the core height leaves, 40.13 um,
  and stay fenced for the capture registers, tie cells and fixed buffers,
  as in `Placement`_.
* The output FIFO pair stands in the south-east corner with its 100 um
  channel at the point port, so that the 65 head registers and the
  ``pt_ready`` tree stand beside the east pins as in C.
* The row table stands on the north edge, east of the column behind a 40 um
  street for the row setup's wires, as a facing pair around a 60 um
  channel, so that each entry bit's choice stands between the two
  macros' ``A_DOUT`` pins as in A.
* The background pair stands on the east edge on top of the FIFO pair,
  behind a 40 um street, with its 80 um channel open to the threshold's
  logic. C1's place midway between the FIFO pair and the north edge would
  put it 14.45 um from the row table in D (see the table). The two halos
  would leave about 6 um between them for every wire to the north-east
  corner.

The script places each macro at the derived place below, and the
place-macro command then moves it along x to put its pins on tracks. In D's
first floorplan the column moved 0.16 um east (to 30.32 um), the row table
0.07 um, the FIFO pair 0.11 um and the background pair 0.02 um. The row
table's place is taken from the column's landed east edge (733.15 um), and
the checks measure the landed edges.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Item
     - Derivation (um)
     - Size or place (um)
   * - Line-buffer channel
     - (1,300.32 - 2 x 10 - 8 x 136.97 - 3 x 8) / 4 = 40.14, rounded down
       to 0.01 um by the script
     - 40.13
   * - Line-buffer column, height
     - 8 x 136.97 + 4 x 40.13 + 3 x 8
     - 1,280.28
   * - Line-buffer column, x
     - 20.16 + 10, one bank wide
     - 30.16 to 732.99
   * - Banks' lower edges, south to north
     - 32.68, then + 136.97 + 40.13 within a pair and + 136.97 + 8 between
       pairs
     - 32.68, 209.78, 354.75, 531.85, 676.82, 853.92, 998.89, 1,175.99
   * - Channels
     - between each pair's banks
     - 169.65 to 209.78, 491.72 to 531.85, 813.79 to 853.92,
       1,135.86 to 1,175.99
   * - Width east of the column
     - 1,998.72 - 732.99
     - 1,265.73
   * - Row table pair with its channel
     - 2 x 118.78 + 60
     - 297.56
   * - Row table, x
     - 733.15 + 40 (street)
     - 773.15 to 1,189.79
   * - Row table, y
     - 1,323.00 - 10 - 297.56
     - 1,015.44 (MX), 1,194.22 (R0)
   * - FIFO pair with its channel
     - 2 x 136.97 + 100
     - 373.94
   * - FIFO pair, x
     - 1,998.72 - 10 - 702.83
     - 1,285.89
   * - FIFO pair, y
     - 22.68 + 10
     - 32.68 (MX), 269.65 (R0), channel 169.65 to 269.65
   * - Background pair with its channel
     - 2 x 118.78 + 80
     - 317.56
   * - Background pair, x
     - 1,998.72 - 10 - 784.48
     - 1,204.24
   * - Background pair, y
     - 32.68 + 373.94 + 40 (street)
     - 446.62 (MX), 645.40 (R0), top 764.18
   * - Background pair at C1's place (not used)
     - midway between the FIFO pair's top (406.62) and 1,313.00:
       406.62 + (1,313.00 - 406.62 - 317.56) / 2 = 701.03, top 1,018.59,
       beside the row table's lower edge (1,015.44) and
       1,204.24 - 1,189.79 from it
     - 14.45 apart
   * - Background pair to row table
     - 1,015.44 - 764.18
     - 251.26
   * - Column to FIFO pair, along the south edge
     - 1,285.89 - 732.99
     - 552.90

The street between the column and the row table holds 31.68 um of rows
between the halos, as in C1.

Pin windows
-----------

Every edge keeps C1's pins in C1's order and with C1's spacing within each
cluster: 1.26 um (three Metal3 tracks) on the west and east edges and
multiples of 1.44 um (three Metal2 tracks) on the south edge. The floorplan
script moves each cluster along its edge to the middle of its window,
rounded to the track grid. A pin is 0.2 um long along the edge, so n pins
at a pitch p take (n - 1) x p + 0.2 um.

.. list-table::
   :header-rows: 1
   :widths: 25 27 12 12 24

   * - Pins
     - Window (um)
     - Length (um)
     - Pins it holds
     - Pin centres (um)
   * - ``pix_data[15:0]`` (16)
     - second channel less 8 um at each end, 499.72 to 523.85
     - 24.13
     - 19
     - 502.32 to 521.22
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_data[31:16]`` (19)
     - third channel less 8 um at each end, 821.79 to 845.92
     - 24.13
     - 19
     - 822.36 to 845.04
   * - ``pt_valid``, ``pt_ready``, ``pt_data[63:0]`` (66)
     - FIFO channel and 30 um on each side, 139.65 to 299.65
     - 160
     - 127
     - 169.26 to 270.06
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]`` (20)
     - 60 um on each side of (732.99 + 1,285.89) / 2 = 1,009.44, that is
       949.44 to 1,069.44
     - 120
     - 84
     - 951.36 to 1,068.00

The third channel's 19 pins take 22.88 um and set the 8 um at each end
of the pixel windows. With 10 um at each end a window is 20.13 um and holds
16 pins. C1's point-port and south clusters keep their gaps, so they
span 100.80 um and 116.64 um, and the south cluster leaves 3.16 um of its
window. The checks take the south window's middle from the landed edges
(1,009.58 um in the first floorplan).

Floorplan check
---------------

``scripts/floorplan_check.py`` holds D's layouts to D's thresholds when
you give it ``--revision D``:

.. code-block:: text

   openroad -exit -no_splash -python scripts/floorplan_check.py build/flow_d/2_floorplan.def floorplan --revision D
   openroad -exit -no_splash -python scripts/floorplan_check.py build/flow_d/4_place.def placed --revision D

Without the option, or with ``A``, ``B``, ``B1``, ``C`` or ``C1``, the check
keeps A's thresholds for revisions A to C1 (52.0% at the floorplan,
channels of 80 to 100 um, A's regions and no pin windows).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Check
     - Threshold for D
     - Derivation
   * - Outline
     - 3:2, exactly 2,018.88 x 1,345.68 um
     - the chip's slot
   * - Utilization at the floorplan
     - 70.4% +/- 1.5 points
     - (563,380 + 1,248,004) / 2,572,761, with A's tolerance
   * - Macros
     - 14, fixed, inside the core, R0 or MX only, each line-buffer pair
       with its lower bank MX and its upper bank R0
     - as in A
   * - Line-buffer channels
     - 39.90 to 40.14 um
     - see below
   * - Keep-outs
     - no cell within 4 um of a macro
     - as in A
   * - Regions, after placement
     - each under 60% of its area outside the macros
     - see below
   * - Pin sides
     - pixel stream west, point port east, clock, reset and test south
     - as in A
   * - Pin windows
     - each pin inside the window of its cluster
     - see `Pin windows`_
   * - Scan
     - no plain flop, eight chains from ``scan_in`` to ``scan_out``
       without inversion, lengths within 4 flops of each other
     - as in A
   * - Routing layers
     - no pin or supply wire on TopMetal2
     - as in A
   * - Traffic across a bank
     - no connection
     - ``scripts/stack_traffic.py --strict``, as in A to C1

A channel must hold the capture registers of its two banks, one row of 32
at each bank's pins (32 x 18.24 = 583.68 um of the bank's 702.83 um), their
66 tie cells and the fixed buffers at its ends. D's first placement puts
8,208 to 9,034 um2 of cells in a channel, 3.4 rows of 702.83 x 3.78 um, so
a channel needs at least four rows. The rows lie on the 3.78 um grid between
the 4 um halos, so four whole rows need 4 x 3.78 + 2 x 4 + 3.78 = 26.90 um
wherever the channel falls on the grid. A channel must also carry its
wires east: the 64 captured read bits, the 44 write nets (32 data and 8
address bits shared by the pair, and each bank's two enables) and the 20
read address and enable nets. About 95 of them run on Metal3 between the
banks, which takes 95 x 0.42 = 39.90 um, and the rest on Metal5. The tracks
therefore set the lower end at 39.90 um, and the core height sets the upper
end at 40.14 um. These 128 nets are the floor, not the count: D's first
placement sends 145 to 181 nets east out of each channel, the most from the
two pixel channels, which also carry the 16 and 19 pixel nets, the halfway
repeaters, scan and scan enable. The ones beyond the channel's Metal3
tracks run on Metal5 over the banks, which leaves about 190 tracks a bank
between its supply stripes. D's channels hold 7 rows (the two pixel channels) or 8,
and 95 or 96 Metal3 tracks each.

The column fills the core's height, so A's north band above it would be
empty. D's regions are the column's box from the core's west edge, the
area east of the column below the row table's lower edge (lanes, ridge
filter, threshold and extraction around the background and FIFO pairs) and
the band east of the column from that edge to the north edge (row table and
row setup). At the floorplan stage the check reports them only. D's first
placement fills them to 22.1%, 52.4% and 51.3%, and the traffic count finds
no connection across a bank among its 95,804 driver-to-load connections.

Floorplan study
---------------

Run record 27 compares this arrangement at global route with the plan's
second candidate, a column of three pairs with the fourth pair on the north
edge east of it (``D_FLOORPLAN=slot_split``), by the traffic census of the
floorplan study of run record 10. The column has no connection across a
bank, 113 gcell edges over the adjusted capacity in the first global route
and -0.45 ns of setup at global route. The split has 212 connections across
a bank, 2,415 edges over the adjusted capacity and -3.53 ns, because each
lane reads the fourth pair from the north edge, so the column is chosen.
Rotated banks were not laid out.

Revision E
==========

Revision E is revision D with other memories. The row table is one
RM_IHPSG13_1P_512x32 macro instead of two RM_IHPSG13_1P_256x32, and the
background levels are one RM_IHPSG13_1P_512x64 instead of two
RM_IHPSG13_1P_256x64. E keeps C1's function, so every output bit
(``pt_valid``, ``pt_data`` and ``scan_out``) is C1's in every cycle after
reset, whether a record is offered or not, and the testbench judges E as
it judges C1. It takes D's slot with D's pins and pin order. Its RTL is
C1's with ``eco/e.patch`` applied after ``eco/a.patch``, ``eco/c.patch``
and ``eco/c1.patch`` (``make sources-e``). The patch adds a wrapper for each new
macro (``lmd_sram_1p_512x32``, ``lmd_sram_1p_512x64``) and changes the
configuration, row setup and threshold units only.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 12 7 22 16 23 20

   * - Use
     - Count
     - Kit cell
     - Size (um)
     - Split
     - Port use
   * - Line buffer
     - 8
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - banks 0 to 3 even rows, 4 to 7 odd rows, word ``w`` in bank
       ``w`` mod 4
     - A writes, B reads in every fetch cycle
   * - Output FIFO
     - 2
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - low and high 32 bits of a record
     - A writes, B reads
   * - Row table
     - 1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - entry ``i`` at address ``i``
     - written in blanking, read once per row setup over two cycles
   * - Background
     - 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - row ``i`` at address ``i``, segment ``k`` in bits [8k+7:8k]
     - one read per processed row over two cycles, one write per
       processed or skipped row

The 12 macros take 962,666 + 79,720 + 150,102 = 1,192,488 um2, against
1,248,004 um2 for D's 14. The wrappers tie the BIST inputs inactive and
``A_DLY`` high and hold the bit masks at all ones, as the 256-deep wrappers
do. ``A_REN`` is ``en`` and not ``we``, so a write leaves ``A_DOUT`` as the
last read left it.

Two-cycle reads
---------------

The kit's slow Liberty (corner ``slow_1p08V_125C``, 1.08 V and 125 C) gives
these delays from ``A_CLK`` to ``A_DOUT`` over its whole table of clock slew
and load:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - Clock to read data (ns)
     - Use
   * - RM_IHPSG13_1P_512x32
     - 6.27 to 6.69
     - row table in E
   * - RM_IHPSG13_1P_512x64
     - 6.31 to 6.73
     - background in E
   * - RM_IHPSG13_1P_256x32
     - 5.02 to 5.44
     - row table in A to D
   * - RM_IHPSG13_1P_256x64
     - 5.04 to 5.46
     - background in A to D

A one-cycle read would leave 6.25 - 0.2 - 6.73 x 1.05 - 0.44 = -1.46 ns
before the wire at the table's worst, and about -1.2 ns at this layout's
clock slew and load (6.45 to 6.51 ns), so the macro's clock would have to
run more than 1.2 ns ahead of its capture registers. The enables (``A_MEN`` and ``A_WEN`` need up
to 0.97 ns of setup) would lose that time on their one-cycle paths from the
request registers, which leaves too little at 6.25 ns. Both macros are
therefore read over two cycles. The capture register loads at the second
edge after the edge that samples the read, and the macro is not accessed at
the edge between, so ``A_DOUT`` holds. Over two cycles the read keeps
12.5 - 0.2 - 7.07 - 0.44 = 4.79 ns for the wire and the clock skew. Hold is
checked at the launch edge as on any one-cycle path, against at least
2.30 ns from clock to read data at the fast corner (``fast_1p32V_m55C``).
The two macros' clocks need no lead over their capture registers, and every
input pin of theirs is a one-cycle path.

The constraints set a multicycle of 2 for setup and 1 for hold on exactly
these paths:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - From (clock pin)
     - Through
     - To
   * - ``u_config/u_table/u_macro/A_CLK``
     - ``u_config/u_table/u_macro/A_DOUT[20:0]``
     - ``u_row_setup/entry_q[20:0]``
   * - ``u_threshold/u_level/u_macro/A_CLK``
     - ``u_threshold/u_level/u_macro/A_DOUT[63:0]``
     - ``u_threshold/stored_word[63:0]``

Nothing but the capture registers and their load enables sits on the read
data. ``entry_q`` is clocked by row setup's gated clock (``setup_clk``) and
loads under ``entry_due``. ``stored_word`` has a clock gate of its own,
opened by ``capture_due``, and keeps that condition in its RTL. Bits
[31:21] of the row-table word are not used. The exception rests on these
assertions, which every simulation checks and a proof covers:

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Unit
     - Assertion
     - Meaning
   * - ``lmd_config``
     - ``tbl_rd_en |=> !table_en``
     - the row table is not accessed in the cycle after a read
   * - ``lmd_config``
     - ``!(tbl_wr_en && tbl_rd_en)``
     - no write meets a read
   * - ``lmd_row_setup``
     - ``(entry_due && setup_active) |-> $past(tbl_rd_en, 2)``
     - ``entry_q`` loads only at the second edge after a read
   * - ``lmd_row_setup``
     - ``!(table_read_q && tbl_rd_en)``
     - no read in the cycle after a read
   * - ``lmd_row_setup``
     - ``!(entry_due && setup_active) || (age == 1)``
     - the entry is loaded at age 1, as in C1
   * - ``lmd_threshold``
     - ``!(read_issued && memory_enable)``
     - the background macro is not accessed in the cycle after a read
   * - ``lmd_threshold``
     - ``capture_due == $past(memory_enable && !memory_write, 2)``
     - ``stored_word`` loads exactly at the second edge after each read
   * - ``lmd_threshold``
     - ``!(rg_valid && rg_first && bg_valid && (read_request ||
       read_issued || capture_due))``
     - the row's word is captured before its first group

``table_read_q`` and ``entry_due`` hold ``tbl_rd_en`` delayed by one and
two cycles, and ``read_issued`` and ``capture_due`` hold the background
read delayed by one and two cycles. The properties with ``$past`` are
concurrent assertions with ``disable iff (!rst_n)``, and the others are
immediate assertions in the units' clocked blocks.

Row-table read
--------------

The row table is addressed by the whole 9-bit index. A write takes the
port in its cycle, and a read otherwise. Row setup issues the read one cycle
earlier than in C1, in the cycle in which it takes the row (its turn), so
that the entry reaches ``entry_q`` at the same edge as in C1 and every later
step keeps C1's cycle. The turn is the cycle in which row setup is idle,
``row_go`` is low, no ``pix_sof`` is taken and the fetch engine has 28
fetches or fewer left (``launch`` in ``lmd_row_setup``). Age counts from the
cycle after the read, so the ages of the schedule in `Row scheduling`_ are
C1's, and the cycles after the read are one more:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Cycle after the read
     - Age
     - Step
   * - 0
     - 
     - table read (``tbl_rd_en``), setup starts
   * - 1
     - 0
     - no access, read data settling
   * - 2
     - 1
     - ``entry_due``, ``entry_q`` loads at the end of the cycle
   * - 3, 4
     - 2, 3
     - leading one of ``Z``, then ``M`` and the seed
   * - 5, 9
     - 4, 8
     - first Newton step
   * - 13, 17
     - 12, 16
     - second Newton step
   * - 21, 22
     - 20, 21
     - ``P`` and ``Q`` issued
   * - 25, 26
     - 24, 25
     - row position, then ``s16`` and ``step`` registered
   * - 27
     - 26
     - checks, go decided
   * - 28
     - 27
     - ``row_go``
   * - 29
     - 28
     - first fetch address

The first fetch address follows the read by 29 cycles, 3 inside the
32-cycle limit. A row that finds line ``y`` + 1 incomplete waits and is
read again in the turn after the line completes, one cycle earlier than in
C1, so its entry too is captured at age 1. The hold for a busy fetch engine
now ends at age 29 instead of 30 (``AGE_LAST_HOLD``), so that even a row
held to its last cycle would issue its first fetch address 32 cycles after
its read. The hold is never entered, as in C1, because the engine always
has one fetch or none left at the decision, so no output changes.

The port never takes a write in a read's cycle or in the cycle after it.
Row-table packets pass their header only while ``rows_done`` is set, and
row setup takes rows only while it is clear. It is cleared only at an
enabled frame's ``pix_sof``, which ends any packet. The write of the last
payload beat before a ``pix_sof`` beat in cycle ``S`` lands in cycle ``S``
at the latest, and the frame's first read is in ``S`` + 3 at the earliest.
Reads are at least 28 cycles apart.

Background levels
-----------------

The threshold unit keeps C1's three request registers and serves them on
one port. Row ``i``'s word is at address ``i``.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Register
     - Set or loaded
     - Cleared
   * - ``skip_request``, ``skip_row``
     - at ``row_skip`` in an enabled frame, with ``skip_index``
     - when served
   * - ``update_request``
     - at ``row_end`` (the row's end leaves the extraction queue)
     - when served
   * - ``update_row``, ``update_level``
     - at the row's last group and at each segment's last group in the
       threshold unit's first stage
     - 
   * - ``read_request``, ``read_row``
     - at ``row_go`` while ``bg_valid`` is set, with ``row_index``
     - when served, or at a cancel (``pix_sof`` or line ``y`` + 4)
   * - ``read_issued``
     - in the cycle after a read
     - 
   * - ``capture_due``
     - in the second cycle after a read
     - 
   * - ``stored_word``
     - at the end of a ``capture_due`` cycle, from ``A_DOUT``
     - 
   * - ``row_word``
     - from ``stored_word`` at the row's first valid group
     - 

In each cycle the macro takes the first of these that applies:

1. In the cycle after a read, nothing. A request waits.
2. A skipped row's write of ``bg_default`` in all eight segments at
   ``skip_row``.
3. A processed row's write of ``update_level`` at ``update_row``.
4. The read of ``read_row``.

A write is committed when it is requested, so a ``pix_sof`` does not stop
it. The first group of a row compares against segment 0 of
``stored_word``, loads the whole word into ``row_word``, and the later
groups take their segment from ``row_word``. While the frame's sampled
``bg_valid`` is 0 the unit compares against ``bg_default``, reads nothing
and never loads ``stored_word``.

The unit relies on these input assumptions, which the pipeline gives and a
proof takes as given:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Assumption
     - Source
   * - ``row_skip`` at most once in 28 cycles
     - row setup decides a row at age 26, and the next row's read comes at
       the earliest in the cycle after the decision
   * - no ``row_skip`` within 27 cycles of a ``row_go``, before or after
     - a row decided after a skip goes 28 cycles after the ``row_skip`` at
       the earliest, and the setup after a go starts only when the fetch
       engine has 28 fetches left, or in the cycle after a cut
   * - one ``row_end`` and at most one read request per processed row
     - extraction ends every processed row once, and ``row_go`` comes once
       per row
   * - ``row_go`` at least 128, 256 or 512 cycles after the previous one
       (shared, pair and single mode of the previous row), or at least 30
       cycles after it when line ``y`` + 4 cut that row
     - the fetch engine's count, and the turn in the cycle after a cut
   * - the row's first group at the threshold unit 19, 26 or 40 cycles
       after its ``row_go``
     - the fetch engine, interpolation and ridge filter latencies
   * - ``update_level`` loads no earlier than 11 cycles after a
       ``row_end``
     - a row ends 4 or 5 cycles after its last group leaves the threshold
       unit's first stage, and the next row's sixteenth group, the first
       to load ``update_level``, passes that stage at least 16 cycles
       after it
   * - a ``row_end`` is never in the cycle of a cancel
     - extraction suppresses it

It follows that a skipped row's write is served in the cycle after its
``row_skip``, because no read is within 27 cycles of it. A row's update is
served in the cycle after its ``row_end``, or one cycle later behind a skip
write or in the idle cycle after a read, while ``update_level`` still holds
the row's sums. A read is served in the cycle after ``row_go``, one cycle
later behind an update, and at most two cycles later behind a skip and an
update (the assumptions exclude that case). The word is captured at the end of
``row_go`` + 5 at the latest and is used at ``row_go`` + 19 at the
earliest. The next read comes 129 cycles after ``row_go`` at the earliest,
or 31 cycles after it when the row was cut and never reaches its first
group. No request therefore waits past two cycles, and no captured word is
overwritten before its row's first group.

In the tables, ``g`` is the cycle of ``row_go``, one cycle before the row's
first fetch. Row after row, in shared mode with the rows of one source pair
back to back:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Cycle
     - Event
     - Macro
   * - ``g``
     - ``row_go`` of row ``r``
     - 
   * - ``g`` + 1
     - ``read_request``
     - read of ``r``
   * - ``g`` + 2
     - ``read_issued``
     - idle
   * - ``g`` + 3
     - ``capture_due``
     - ``stored_word`` loads at the end
   * - ``g`` + 19
     - row ``r``'s first group (``g`` + 26 in pair and ``g`` + 40 in
       single mode)
     - 
   * - ``g`` + 23
     - ``row_end`` of row ``r`` - 1
     - 
   * - ``g`` + 24
     - ``update_request``
     - write of ``r`` - 1
   * - ``g`` + 128
     - ``row_go`` of row ``r`` + 1 at the earliest
     - 

The row after one or more skipped rows. The skipped rows' writes fall in
the cycles after their ``row_skip``, 28 cycles apart or more and at least
27 cycles before ``g``. The row's read can then meet the previous processed
row's update, whatever the parity of either row, when that row ends in
``g``:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Cycle
     - Event
     - Macro
   * - ``g``
     - ``row_go`` of row ``r``, ``row_end`` of the last processed row ``p``
     - 
   * - ``g`` + 1
     - ``update_request``, ``read_request``
     - write of ``p``
   * - ``g`` + 2
     - ``read_request``
     - read of ``r``
   * - ``g`` + 3
     - ``read_issued``
     - idle
   * - ``g`` + 4
     - ``capture_due``
     - ``stored_word`` loads at the end
   * - ``g`` + 19
     - row ``r``'s first group
     - 

When row ``p`` ends in ``g`` + 1 instead, its update falls in the idle
cycle and is written in ``g`` + 3. C1 read row ``r`` in ``g`` + 1 when
``p`` and ``r`` had different parities, a difference that no output shows.

A skip beside a row end, with ``row_skip`` of row ``k`` and ``row_end`` of
row ``p`` both in cycle ``s``:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Cycle
     - Event
     - Macro
   * - ``s``
     - ``row_skip`` of ``k``, ``row_end`` of ``p``
     - 
   * - ``s`` + 1
     - ``skip_request``, ``update_request``
     - write of ``bg_default`` at ``k``
   * - ``s`` + 2
     - ``update_request``
     - write of ``p``
   * - ``s`` + 11
     - the next row's first load of ``update_level`` at the earliest
     - 

``pix_sof`` with writes pending, with the ``pix_sof`` beat in cycle ``S``
and the cancel (``frame_sof``) in ``X`` = ``S`` + 1. A ``row_skip`` and a
``row_end`` in ``X`` - 1 both request in ``X``:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Cycle
     - Event
     - Macro
   * - ``X``
     - ``frame_sof``, ``skip_request``, ``update_request``
     - write of ``bg_default`` (the ended frame's) at the skipped row
   * - ``X`` + 1
     - ``update_request``
     - write of the ended row
   * - ``X`` + 30
     - ``row_go`` of the new frame's row 0 at the earliest
     - 
   * - ``X`` + 31
     - ``read_request``
     - read of row 0

A row whose ``row_go`` is in ``X`` - 1 is cancelled in ``X``, and so is its
read request at the end of ``X``. The read is served in ``X`` only when no
write is pending, and its word, captured in ``X`` + 2, is never used. The
writes use the ended frame's ``bg_default`` and ``update_level``, as in
C1.

The frame that sets ``bg_valid`` writes all 512 words and reads none. At
its closing ``pix_sof`` the count includes the requests of cycle ``X``, and
the writes still pending are served in ``X`` and ``X`` + 1 as above, so
they land 30 cycles or more before the next frame's first read in
``X`` + 31.

Reset in mid-row clears every request, ``read_issued``, ``capture_due``,
``stored_word`` and ``bg_valid`` asynchronously. A write that was not yet
served is lost, as in C1, a read in flight is never captured, and the
macro keeps its contents. Nothing is read until an enabled frame has
written all 512 words again.

A request in the first cycle after reset finds nothing pending and
``read_issued`` low, so it is served in the cycle after it. The earliest
requests after reset are a skip write about 30 cycles after the first
``pix_sof`` and, for the row table, the read of row 0 in ``S`` + 3.

A temporary monitor on E's RTL measured these spacings in the locked
testbench's twelve runs. Every read was served in the cycle after
``row_go`` and no write waited. The first groups came exactly 19, 26 and
40 cycles after ``row_go``, and ``update_level`` loaded 11 cycles after a
``row_end`` at the earliest. The closest ``row_skip`` and
``row_end`` were 4 cycles apart and the closest ``row_end`` and ``row_go``
23 cycles, so the runs never bring two requests into one cycle. The orders
above therefore rest on the proof of the units against C1's, not on the
testbench.

Floorplan
---------

E takes D's die, core, rows and pins exactly: the floorplan stage reads the
outline and every pin's layer, place and size from D's routed DEF
(``LMD_OUTLINE_DEF``), as C did from B's, and the locked limits hold them
with ``[frozen]``. ``make place-e`` and ``make layout-e`` lay E out with the
same stage scripts as D, given ``LMD_REVISION=E`` for the constraints,
``LMD_RULES=E`` for E's own rules below, and the arrangement
``slot_north`` (``LMD_FLOORPLAN``).

The 12 macros take 1,192,488 um2 and C1's cells about 563,000 um2, so the
rows are filled to about 68.2% at the floorplan, against D's 70.4%. The
line buffer keeps D's column of four facing pairs against the west edge
with its 40.13 um channels, and the output FIFO pair keeps the south-east
corner with its 100 um channel at the point port. The two new macros are
placed as follows:

* The background macro stands in the north-east corner, 10 um from the
  north and east edges of the core, in R0 with its pins down toward the
  threshold's logic.
* The row-table macro stands on the FIFO pair at the east edge, two halos
  (8 um) above it, in MX with its pins up toward the row setup.

Every macro touches another only by its halo, so no street between two
macros holds rows, and every strip of rows narrower than 20 um between a
macro and the core edge is covered by a placement blockage, because such a
strip opens to the rest of the core only at its ends (design review, D5).
The floorplan study (run record 30) laid out this arrangement and
``slot_east``, with the row table on the north edge against the column and
the background on the FIFO pair, to global route with E's netlist. In
``slot_east`` the row table covers the east end of the fourth line-buffer
channel, so the write data of bank 7 and the read bus of banks 6 and 7 run
round it: 233 connections crossed a macro against 21, 263 global-routing
edges were over the adjusted capacity against 43, and setup was -1.28 ns
against +0.03 ns at the slow corner, on the path from the stream
receiver's write data to bank 7's ``A_DIN``.

The 60 um past each line-buffer channel's east end is a pocket of its
own. The capture registers' fan-out, the read-address registers and, at
the two pixel channels, the stream receiver's registers gather there, and
the spare cluster that D holds 30 um past each end stood in it too. In E's
first placement these pockets were 71% to 91% full. E therefore holds each
channel's spare cluster 100 um past the end, and covers each pocket with a
placement blockage of 20% density, which the placement stage lifts after
global placement, because the detailed placer takes such a blockage as a
full one. With 50% and 30% the lower pixel channel's pocket still came to
71% and 60.7% (run record 31).

E's two-cycle capture registers (``entry_q`` and ``stored_word``) are not
fixed beside their macro's pins, as C's one-cycle capture registers are,
but placed where their loads pull them. Their read has about 4.8 ns to
spare, while the paths from them to the row setup's datapath and to the
threshold's first-group compare are one-cycle paths.

Macros, Metal1 keep-off rings (0.3 um, as in D), halos, channel fences,
the supply grid with Metal5 over every macro, the channel-end buffers and
the other spares follow D's rules without change.

Clock tree
----------

E builds D's tree for power (clusters of eight within 120 um, fanout 8,
0.15 ns skew target) and keeps the ``pt_ready`` tree and the head registers'
later clock at the east pins. Two things are new.

The ten two-port macros are read in one cycle, and each read clock must sit
0.15 to 0.40 ns ahead of its capture registers at the slow corner, as in
D. D's tree spread one bank's 32 capture registers over up to 22 leaves
shared with other cells, so that they arrived up to 0.28 ns apart on the
routed tree, more than the window's 0.25 ns. E's tree stage therefore
gives each two-port macro's capture registers a capture group: the
registers are cut into four leaves of eight along their row, each leaf
buffer (``sg13g2_buf_4``) stands at the middle of its eight registers, and
one root buffer (``sg13g2_buf_16``) at the middle of the four leaves
drives them, so that the 32 registers arrive within a few picoseconds of
each other. The root takes its input from the tree net that brings the
registers back to the mean arrival that the tree gave them, so that paths
into and out of the registers keep the tree's balance. It looks within
400 um of the root and then 800 um, and the stage fails if the group's
registers land more than 0.15 ns, the tree's skew target, from that mean. The macro's
``B_CLK`` then hangs on the group's root net, which puts it ahead of its
registers by the leaf buffer and its wire, or on the net that feeds the
root, one buffer earlier, whichever comes nearer the window's middle
(0.275 ns). The stage fails if neither is inside the window.

The post-route stage of D keeps its stop rule (at most three passes, and a
failure when a pass changes nothing while a lead is still outside the
window), without D's own rules, which stay switched on by D's slot alone.
A macro on its capture group has no read-clock buffer of its own for the
stage to move, so for it the stage is a check: a lead near an edge of the
window stays as it is while it is inside, and a lead outside fails the flow
after the passes.

The two single-port macros are read in two cycles, so their read data have
two periods less the clock-to-data time (at most 6.73 ns with the 5%
derate, 7.07 ns), the capture register's setup and the uncertainty:
about 5 ns to spare, which no lead changes much. Their inputs are
one-cycle paths from registers, with input setup of up to 0.97 ns at the
slow corner. Their input hold at the slow corner reaches 1.22 ns on
``A_DIN`` and 1.38 ns on ``A_ADDR`` at the corners of the kit's tables,
and 0.96 to 1.06 ns and 0.85 to 0.94 ns at the slews of this layout, and
it grows with a late macro clock. Both therefore want the macro's clock
where the clocks of the registers that launch its inputs are, so these
macros stay ordinary sinks of the tree, and the skew check holds those
registers within the tree's skew target, 0.15 ns either way, of the
macro's clock at the slow corner. The hold buffers that the inputs still
need count in the hold-buffer share.

Floorplan check
---------------

``scripts/floorplan_check.py`` holds E's layouts to E's thresholds when you
give it ``--revision E``, and ``scripts/scan_enable_leaves.py`` holds E's
scan-enable tree to the leaf rule of `Placement`_:

.. code-block:: text

   openroad -exit -no_splash -python scripts/floorplan_check.py build/flow_e/2_floorplan.def floorplan --revision E
   openroad -exit -no_splash -python scripts/floorplan_check.py build/flow_e/4_place.def placed --revision E
   openroad -exit -no_splash -python scripts/scan_enable_leaves.py build/flow_e/4_place.def
   openroad -exit -no_splash -python scripts/scan_enable_leaves.py build/flow_e/8_final.def

The check keeps D's thresholds for outline, channels, keep-outs, pin sides,
pin windows, scan and layers, because E keeps D's slot, column and pins.
With ``--revision D`` or an earlier revision its output is the same as
before E, line for line.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Check
     - Threshold for E
     - Derivation
   * - Outline
     - 3:2, exactly 2,018.88 x 1,345.68 um
     - D's slot
   * - Utilization at the floorplan
     - 68.2% +/- 1.5 points
     - (563,380 + 1,192,488) / 2,572,761, with A's tolerance
   * - Macros
     - 12, fixed, inside the core, R0 or MX only: ten
       RM_IHPSG13_2P_256x32, one RM_IHPSG13_1P_512x32 and one
       RM_IHPSG13_1P_512x64, each line-buffer pair with its lower bank MX
       and its upper bank R0
     - E's memories
   * - Line-buffer channels
     - 39.90 to 40.14 um, each open east
     - as in D, and see below
   * - Streets
     - none with rows that opens on one side only
     - see below
   * - Regions and pockets, after placement
     - each under 60% of its own rows
     - see below
   * - Scan-enable leaves, after placement and at the end
     - every leaf within 150 um, and no leaf that mixes a channel with
       another zone
     - see below
   * - Pin windows
     - each pin inside the window of its cluster
     - D's pins and windows

E's macros take 10 x 702.83 x 136.97 + 416.64 x 191.34 + 784.48 x 191.34 =
1,192,488 um2, 55,516 um2 less than D's. With C1's 563,380 um2 of cells
the rows are filled to 68.2% at the floorplan. E's own netlist has
558,501 um2 of cells, 4,879 um2 fewer than C1's, and the check measures
68.1% on E's floorplan (run record 31). The tolerance of 1.5 points
covers about 38,000 um2 either way.

Streets
~~~~~~~

A street is a gap up to 100 um wide between two facing macro edges that
are more than two halos apart, or between a macro edge and the core edge
more than one halo away, with no other macro in it. The channel between
the two banks of a facing pair is not a street, since its cells serve the
pins that face it. A gap wider than 100 um, the widest channel that the
floorplan gives a pair (the FIFO's), is part of the open area.

A street holds rows when at least 37.8 um2 of its rows (one row, 10 um
long) are free of placement blockages. Such a street must open into rows
at both ends. An end is open when, past it and over the street's width,
at least half of a rectangle as deep as the street is wide is free rows.
A street that opens on one side only fills with cells whose loads lie on
the far side of a macro, so their connections run across it (design
review, D5). E's floorplan blocks every strip of rows between a macro and
the core edge that is narrower than 20 um, and its macros touch only by
their halos, so E has no street with rows.

Each line-buffer channel must also open east. The 60 um past the column's
east edge, over the channel's height, must be at least half free rows,
because the channel's 145 to 181 nets and its end buffers leave through
that end. 60 um is the reach within which the placement stage keeps the
repeaters of the channel-end buffers outside the fence.

Regions and pockets
~~~~~~~~~~~~~~~~~~~

Every region and pocket must stay under 60% at the first placement,
measured as the cell area inside it over the area of its own free rows
(rows less blockages, fences counted only for their own channel). The box
counts for nothing, so halos, blocked strips and macros do not dilute the
figure (design review, D7). The check measures:

* two regions east of the column, split at the lower edge of the macro on
  the north edge: the open area below it, and the north band,
* each line-buffer channel over its fenced rows,
* the 60 um past each channel's east end,
* the FIFO channel, and the channel of any other facing pair,
* every street that holds rows.

At the floorplan stage the check reports these figures only. A partial
or soft placement blockage limits placement and leaves its rows in the
measure, so the channel ends' 20% blockage (section Floorplan above) does not
shrink them. On E's placed layout the regions are 51.5% and 48.3%, the
channels 39% to 49%, the channel ends 19.4%, 58.5%, 48.1% and 15.0%, and
the FIFO channel 56.5% (run record 31).

Scan-enable leaves
~~~~~~~~~~~~~~~~~~

A leaf is every buffer reachable from ``scan_en`` through buffers that
drives a load other than a buffer, such as a flop's ``SCE`` pin or a clock
gate's. The longer side of the box around the leaf and its loads must be
150 um at most, and its loads must lie in one zone: one line-buffer channel
(its fence, with 6 um of reach over the banks' pin edges) or the open area.
The script reads the DEF of any stage. It is run on the placed and on the
final layout, because the clock tree stage moves clock gates.

D's tree met the rule when it was built and lost it afterwards. The tree
is grouped on the first placement, which ignores timing, and the
timing-driven placement then moves the flops towards their logic, so a
leaf's eight loads spread over up to 563 um. The tree's buffers and nets
are kept from the repairs, so nothing groups them again. The zones are
taken by place on the first placement, where cells at a fence's east end
stand astride its edge and are legalized to either side, so six leaves
mix a channel with the open area. The clock tree stage then moves clock
gates by up to 540 um. On D's placed layout the script counts 37 leaves
over 150 um and 6 that mix zones (42 leaves, with one in both), and on
D's final layout 40 and 6 (45).

E's placement stage therefore builds the scan-enable tree again after the
setup repair, from all the ``scan_en`` loads, with the buffers of the first
tree, the port buffer, synthesis's own buffers and the repairs' taken out,
and the clock tree stage does it once more after the tree is built. The
zones come from the fence that holds each cell. The leaves are grouped
within 120 um, because the stages after the clock tree moved flops by up
to 22 um in D. The root stands beside the ``scan_en`` pin, where the
timing-driven placement had put the first tree's root, so that the port
drives one short wire and the repairs add no buffer before the root.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Leaves
     - Longest (um)
     - Against the rule
   * - D, placed
     - 689
     - 562.8
     - 42
   * - D, final
     - 692
     - 567.0
     - 45
   * - C1, final
     - 701
     - 374.1
     - 45
   * - D's floorplan with E's rules, placed
     - 686
     - 117.9
     - 0
   * - D's floorplan with E's rules, after the clock tree
     - 682
     - 121.9
     - 0

Without the second build the same placement leaves 9 leaves of up to
404.2 um after the clock tree, which is why the clock tree stage builds
the tree again. The placed trial reaches -0.17 ns worst setup and -6.73 ns total against
D's -0.35 ns and -6.77 ns, at 1,890,922 um2 of design area against
1,891,833 um2. After the clock tree it reaches -0.37 ns and -4.38 ns,
against -0.44 ns and -5.53 ns for the same placement without the second
build, so the second build costs no setup.

Seen to fail
~~~~~~~~~~~~

Each rule was run once on an input that breaks it:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Rule
     - Input
     - Report
   * - Streets
     - D's placed layout with ``--revision E``
     - ``FAIL street between u_out_fifo.u_low.u_macro and
       u_threshold.g_memory[0].u_level.u_macro, 40.00 um wide at 1286.00
       to 1988.74 x 410.62 to 442.62 um, opens on one side only and holds
       21250 um2 of rows``, and the same for the north end of the street
       west of the row table (3,712 um2)
   * - Channel ends
     - E's floorplan ``slot_east`` on C1's cells
     - ``FAIL line-buffer channel 3 at 1135.86 to 1175.99 um has 116 um2
       of rows in the 60 um past its east end, less than half``
   * - Pockets
     - D's placed layout with ``--revision E``
     - ``FAIL channel of u_threshold.g_memory[0].u_level.u_macro and
       u_threshold.g_memory[1].u_level.u_macro: 64.1% of its 53365 um2 of
       rows``, and the east ends of the four line-buffer channels at
       80.1% to 87.4%
   * - Macros
     - D's placed layout with ``--revision E``
     - ``FAIL macros {...}, expected {...}`` (four 256-deep single-port
       macros instead of E's two)
   * - Scan-enable leaves
     - D's placed and final layouts
     - ``FAIL 42 scan-enable leaves against the leaf rule`` and ``FAIL 45
       ...``

Results
=======

These runs confirm the sizes and margins derived above. Runs are numbered as
in the table of runs, and testbench runs are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 22 24 30 24

   * - Item
     - Derived
     - Measured
     - Run
   * - Logic size
     - about 32,000 cells planned
     - 25,604 logic cells, 4,888 flops
     - run 01, sign-off check size in run 17
   * - Outline
     - 2,330.40 x 1,553.58 um at 52%
     - 52.0% at the floorplan, 55.6% routed with the spares
     - floorplan check, sign-off check goals in run 17
   * - Line-buffer channels
     - 92.11 um, fenced, open to the east
     - 2 global-routing edges over the adjusted capacity and none over the
       tracks, no router violation, no connection across a bank
     - runs 10e and 17, traffic count, floorplan check
   * - SRAM read and register paths, slow corner
     - 1.13 ns and 0.85 ns left
     - worst setup slack +0.583 ns (row-table read into row setup's
       entry register)
     - sign-off check slack in run 17
   * - Line-buffer read clock
     - 0 to 0.4 ns ahead of its capture registers
     - 0.025 to 0.373 ns ahead at the slow corner, 0.012 to 0.139 ns at the
       fast one
     - clock skew check in run 17
   * - Slew in revision A's flow
     - repaired to 0.8 ns with margin
     - worst 0.614 ns on sign-off's parasitics at the slow corner (B1:
       0.749 ns, on a patch net)
     - slew check (``scripts/slew_nets.tcl``) in run 17
   * - ``pt_valid``, ``pt_data``, slow corner
     - 2.4 ns
     - output setup slack +1.275 ns
     - sign-off check slack in run 17
   * - Port registers about the mean arrival
     - no budget of their own
     - 0.236 ns at the slow corner (limit 0.5 ns)
     - sign-off check clocks in run 17
   * - Row setup
     - 28 cycles (limit 32)
     - no interval below 27 cycles from read to ``row_go``
     - assertion in ``lmd_row_setup``, every bench run of run 17
   * - Throughput (``row_cycles``)
     - 128 a row, 250 at most
     - 129
     - +test=workload, sign-off check goals in run 17
   * - Static IR drop
     - 3% per rail
     - 0.082% (``VSS``)
     - sign-off check ir in run 17
   * - Revision C's clock, slow corner
     - 6.250 ns with read clocks 0.15 to 0.40 ns ahead
     - setup +0.032 ns, hold +0.035 ns over 60 ps; leads 0.163 to 0.382 ns
     - sign-off check slack and clock skew check in run 21
   * - Revision C's point port
     - 2.48 ns for both sides, about 0.3 ns left
     - met in both directions; head registers 0.254 ns from the mean at
       most (port register skew)
     - sign-off checks slack and clocks in run 21
   * - Revision C's outline
     - B's die and pins at 52.5%
     - 52.5% at the floorplan, 56.1% final, frozen check passed
     - floorplan check, sign-off checks goals and frozen in run 21

Checking against the model
==========================

The reference model follows this document and is used as the testbench's
scoreboard. These rules let it check a design whose schedule is not
cycle-exact:

* Records and trailers are compared in order, one transfer at a time, with
  drops and cancelled rows handled as in `Output FIFO and back-pressure`_.
* A row whose schedule bounds straddle the start of its line ``y`` + 3 may be
  late or not, and a row whose bounds straddle a ``pix_sof`` may be cancelled
  or abandoned. Directed tests keep such events at least 64 cycles away from
  the bounds.
* Rows that read line-buffer words never written since reset are not
  compared.
* Every trailer count except ``dropped`` is compared exactly, after summing
  merged frames. ``dropped`` must equal the model's record count for the
  frames of the trailer less the records delivered for them.
