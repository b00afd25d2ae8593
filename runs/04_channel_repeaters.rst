=====================================
04: channel repeaters, port buffers
=====================================

In run 03 the channels held their fixed cells and only those repair
buffers that happened to land inside. Nothing put the repeaters of the
nets that must run inside a channel there: the write nets, which run
up to 1,400 um along a channel to their banks, the capture registers'
outputs on their way east, and the clock and reset of the capture
registers. Run 04 made two changes and was the first run routed to the end:

* ``flow/channel_cells.tcl`` moves every buffer or inverter whose loads
  all lie in one fence (bank pins within 6 um of its edge included) to the
  middle of those loads and makes it a member of that fence. It runs after
  each repair of placement, the clock tree and global routing, so the
  clock tree's last buffers for the capture registers also stand in the
  channels.
* ``buffer_ports -inputs -outputs`` gives every port a buffer of its own,
  so each port that switches sees a single cell.

Global routing met with no overflow, detailed routing ended with no
violation, and sign-off's timing checks gave +0.21 ns of setup. Two misses
remained:

* One hold path into an SRAM's ``A_DIN`` missed by 0.21 ns. The macro asks
  for 0.92 ns of hold at the slow corner, and the routed wires moved the
  path by more than the 20 ps that the flow kept in hand.
* 34 pins were over the 1.2 ns slew limit, on nets from the write and read
  logic above the stack into the lower channel. The FIFO pair stood at the
  height of that channel and closed its east end, so these nets crossed
  the upper banks on TopMetal1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Stage reached
     - global routing
     - sign-off timing
   * - Setup slack (ns)
     - +0.25 (flow)
     - +0.21 (sign-off)
   * - Hold slack (ns)
     - -0.15 (flow)
     - -0.21 (sign-off)
   * - Detailed routing violations
     - not routed
     - 0
   * - Pins over 1.2 ns slew
     - not measured
     - 34

The fixes that followed are run 05: the hold repair aims 50 ps past the
margin at the clock tree and global routing, a repair stage after detailed
routing works on the extracted wires, and the stack stands above the FIFO
pair. The two changes of run 04 were never committed alone. They landed
in commit 6fada9c together with those of run 05, whose message describes
them.

Logs, reports and databases of this run were not kept, and the build
machine has since been replaced. The figures come from the runs table,
records 02 and 05 and commits 85ab47f and 6fada9c only, and no report
lines can be quoted. Which pins missed slew, the area, and
the results of sign-off's other checks on this run are not known. The
repeaters that stand in the channels in today's layout are counted in
record 07.
