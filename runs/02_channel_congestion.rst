=========================================
02 to 04: the line-buffer channels
=========================================

The first placement put the plan's stack of eight line-buffer banks at the
south-west, with open channels between the facing pairs. Setup met at
placement (+0.30 ns), but global routing left 2,133 gcell edges over their
adjusted capacity, all in the channels, and after global routing the repairs
saw slews up to 2.4 ns. The placer had put a fifth of the lanes (1,362
cells) and 1,317 buffers into the channels, next to the capture registers:

::

    u_fetch.lanes         6374 cells, in channels 1362
    u_fetch.u_line_buffer 3085 cells, in channels 2879

Four trials found the cause, one step at a time:

* Fencing the whole line-buffer module into the channels pulled its window
  logic, which joins both pairs, over the macros: 1,415 nets had to cross the
  40 um gap between the pairs against 668 tracks (the global router's report).
* Fencing only the capture registers, with blockages in the gaps of the
  stack, left the SRAMs' constant inputs on tie cells outside the channels:
  2,516 nets crossed the stack's edge, 622 of them tie nets.
* The placer moved the tie cells that repair had put at the pins. The macros'
  constant inputs now get their own tie cells, eight pins each, fixed in the
  second row off the pin edge.
* The reset net of 4,665 loads became a chain of over a hundred buffers under
  the repairs, and its recovery path missed by 2.1 ns. The reset and the scan
  enable now get balanced trees of eight loads a buffer, built after the
  first placement and held under dont_touch; removal slack became +0.57 ns.

With the capture registers fixed at their B_DOUT pins, the channels fenced
for them and the ties, and repeaters whose loads all lie in a channel moved
into it, global routing met with no overflow and sign-off's timing gave
+0.21 ns of setup. One hold path into an SRAM's A_DIN missed by 0.21 ns: the
macro asks for 0.92 ns of hold at the slow corner, and routing moved the
path by more than the flow's 20 ps margin.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Setup (ns)
     - Hold (ns)
   * - 02, open channels
     - 2,133 edges over adjusted capacity, slews to 2.4 ns
     - 0.00
     - +0.06
   * - 03, fences, ties and trees
     - no overflow
     - +0.25
     - -0.15
   * - 04, channel repeaters (sign-off timing)
     - no overflow
     - +0.21
     - -0.21
