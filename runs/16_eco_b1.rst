=====================================
16: Revision B1 as a metal-only ECO
=====================================

Revision B1 (the trailer flags) was made on revision B's routed layout of
the first base with spares (run record 14). The cone extraction found the
same twelve changed points in every attempt: the D inputs of the nine new
flag registers and the FIFO's ``A_DIN[4:2]``. It traced their cones to 21
cells of the new netlist over 22 sources in B, among them the registered
accept pulses and ``frame_sof`` of the stream receiver, ``q_peak[0][4:2]``
and buffered copies of ``send_trailer`` in B. Synthesis mapped them onto 32
spare gates with every spare type, or 45 with two-input gates alone.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Try
     - Routing
     - Result
   * - 16a
     - The patch and the routing in the database's own incremental
       session, every other net under dont_touch, every layer open
     - 0 router violations, but wires changed on all eleven routing masks
       (Metal1 to TopMetal1 and Via1 to TopVia1), and 15 untouched nets
       moved to make way, among them ``u_threshold.update_row[5]`` on
       TopMetal1 and ``net3260`` on Metal5
   * - 16b
     - 16a with global routing held to Metal1 to Metal3 (layer range,
       adjustments of 1.0 above), and the router without timing and with
       the patch's nets first
     - The guides kept to Metal1 to Metal3, but the router still put 42
       nets on Metal4, 28 on Metal5 and one on TopMetal1. A lower top layer
       routed 6,607 untouched nets again.
   * - 16c
     - The patched layout written as DEF with the upper layers' paths of
       other nets fixed and their lower paths free, routed from a new
       session on Metal1 to Metal3
     - 6,620 untouched nets routed again; dropped
   * - 16d
     - Every other net's wires fixed, the patch routed on Metal1 to Metal3
     - 4 shorts where held wires cover a spare's pin on Metal2
       (``tree_0_0_4971250``, ``net7040``, ``u_extract._1619_``,
       ``scan_spare_16_flop_2_Q``)
   * - 16e
     - 16d, with a blocking net on Metal1 to Metal3 let move and a spare
       under a higher net left out, tried again until clean
     - 0 violations after three passes. A net that lost its only load had
       wires on Metal4 and Metal5, so the point now stops up its buffer
       chain where the net it leaves keeps to Metal1 to Metal3. Then only
       Metal1, Via1, Metal2, Via2 and Metal3 changed.

Sign-off on 16e passed equivalence, frozen (15 items, no exception), slack,
routing and antennas, and failed electrical:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_out_fifo.u_low.u_macro/A_DIN[3] 2.273 ns (at most 0.5952)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_stream_rx.frame_sof$_DFF_PP0_/Q 9 (at most 8)

The patch drove SRAM inputs directly from far spares, and one base net
passed the kit's fanout. A spare buffer beside each changed SRAM input and
one where a base net would pass 8 loads left 17 pins over 0.8 ns (worst
1.666 ns), on nets of 500 to 860 um from weak spares. One repeater beside
the driver of each net past its driver's reach left 6 pins at 0.845 ns;
an estimate that charges wire past a driver's reach tenfold, and a pair of
spare inverters where no buffer stands near, closed it: electrical 19 of
19 and slack 36 of 36, hold +0.034 ns over 60 ps.

A reviewer then found six faults (design review G1 to G6). The base was
laid out again with a mix that follows the logic (run record 15), and the
ECO gained a spare delay cell where it bypasses a hold delay, held clock
and tree nets, a base net's own loads in its estimates, and a stage that
fails on any timing miss. On that base the patch takes 80 spares from 11
clusters (30 two-input NAND gates, 23 buffers, 9 flops), because the mix
holds two OAI gates a cluster and the mapping with fewer spares needs
nine. Release run 17 gives the final figures.

The router's own session (16a, 16b) did not keep the upper masks, whatever
the layer settings, so the ECO routes from a DEF in which every other wire
is fixed. Each pass takes one to four minutes.
