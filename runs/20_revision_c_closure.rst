=================================
20: Closing revision C
=================================

Revision C was closed in six layouts from synthesis to GDS (20a to 20f),
each judged at the flow's own extraction after routing and, from 20c on,
by sign-off's timing. Each took about two minutes on eight threads.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Run
     - Change
     - Flow, after routing
     - Sign-off setup, hold
   * - 20a
     - Output stage with both next states registered behind the head; each
       SRAM's read clock hung on the tree net nearest the middle of its
       window
     - -1.38 ns at global routing (stopped there)
     - not run
   * - 20b
     - Front and second entries, ``pt_ready`` the head's load enable;
       capture registers of the other SRAMs and the head registers fixed
       at their pins; head registers clocked 0.3 ns after the mean
     - -0.40 ns, TNS -23.78 ns
     - not run
   * - 20c
     - Registered ``pt_ready`` left on the tree, port buffers fixed beside
       the head registers, read clocks a third into the window
     - -0.288 ns, TNS -15.18 ns
     - -0.149 ns (65 endpoints), +0.066 ns
   * - 20d
     - Reset folded into the head's load enable, read clocks a sixth into
       the window (dropped)
     - -0.466 ns, TNS -19.23 ns
     - not run
   * - 20e
     - The read captured in one register per bit with no gate; the head's
       next state chosen by ``pt_ready`` between two values formed from
       flops
     - -0.091 ns, TNS -0.94 ns
     - +0.005 ns, +0.056 ns
   * - 20f
     - Each read clock through a buffer of its own, a late arrival weighed
       three times, a choice outside the window an error
     - -0.08 ns, TNS -2.11 ns
     - +0.032 ns, +0.035 ns

In 20a ``pt_ready`` still reached 131 registers through six cells, the head
registers were clocked 0.36 ns before the mean arrival, and the FIFO's
capture registers stood over 400 um from their pins behind a sg13g2_buf_1.
A region that held all 1,816 output-FIFO cells in the FIFO pair's channel
was tried first in 20b and overflowed global routing (GRT-0116); the fixed
capture and port registers replaced it. In 20b the registered ``pt_ready``
was fixed at the pin and clocked late with the head, and its 131 selects
failed by 0.36 ns, so 20c left it on the tree.

20c's sign-off failed only in the FIFO's reads into the gated entry
registers:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.14894 ns (at least 0),
   u_out_fifo.u_high.u_macro/B_DOUT[30] to u_out_fifo.front_data_ready[62]$_DFF_P_/D;
   65 of 10876 endpoints miss, by 3.044 ns in all

Each read bit drove four registers, three through a gate, and the routed
tree ran the capture registers' branches about 0.15 ns further ahead than
the clock-tree stage's estimate, so the FIFO's lead fell to 0.14 ns. The
review of C's plan (findings RC1 to RC4) came at this point. 20e took its
fix for the reads (one register per bit, the choice after it) and for the
head (``pt_ready`` as a multiplexer select alone), and timing met at
sign-off, with two read clocks 0.143 and 0.148 ns ahead, under the window.
Two of 20e's read clocks were hung straight on upper tree nets, whose
added wire slowed every register below them. 20f gave every read clock a
buffer of its own and weighed late arrivals more, and all 14 leads came
within the window:

.. code-block:: text

   slow  u_fetch.u_line_buffer.g_bank[6].u_bank.u_macro/B_CLK   32   0.163   ...   0.298
   slow  u_fetch.u_line_buffer.g_bank[1].u_bank.u_macro/B_CLK   32   0.221   ...   0.382
   CLOCK SKEW PASS

20f is the committed layout. Its sign-off figures are in run record 21.
What did not go as asked: C's plan was reviewed after trial layouts 20a to
20d had been routed, not before C was routed, and 20e and 20f came after
the review and its fixes.
