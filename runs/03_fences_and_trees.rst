=======================================
03: fences, macro ties and buffer trees
=======================================

Run 02 left 2,133 gcell edges over their adjusted capacity in the
line-buffer channels, because the placer filled the channels with lane
cells and buffers. Run 03 is the layout that came out of the trials listed
in record 02. Commit 85ab47f holds its changes:

* Each channel is an exclusive fence (``line_buffer_channel_0`` and
  ``_1``) for fixed cells only. ``flow/capture_place.tcl`` fixes the 32
  capture registers of every bank in the row next to their ``B_DOUT``
  pins, so the read data wire stays a few microns long.
* Placement blockages fill the gap between the two pairs, the gap between
  the two columns and the strip under the stack, because a cell there
  reaches a channel only over the macros. A 100 um receive column is left
  west of the stack.
* ``flow/macro_ties.tcl`` drives the constant inputs of every macro from
  its own tie cells, eight pins each, fixed in the second row off the pin
  edge under dont_touch. The synthesized tie cells and the buffers that
  no longer drive anything are removed. In the trial before it, 622 of the
  2,516 nets across the stack's edge were tie nets.
* ``flow/fanout_tree.tcl`` builds a balanced tree of eight loads a buffer
  on each signal net with more than 32 loads (the reset and the scan
  enable) after the first placement, and puts it under dont_touch. Left to
  the repairs, the reset net of 4,665 loads had become a chain of over a
  hundred buffers whose recovery path missed by 2.1 ns. With the tree,
  record 02 gives +0.57 ns of removal slack.

Repair buffers that happened to land inside a channel were kept there as
members of its fence, and none was moved in. Hold was repaired with 20 ps
past the margin at the clock tree and at global routing.

Global routing then met with no edge over the tracks that detailed routing
can fill, at +0.25 ns of setup. Hold missed by 0.15 ns. The run stopped at
global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Global routing
     - 2,133 edges over adjusted capacity
     - no overflow
   * - Setup slack, flow's report (ns)
     - 0.00
     - +0.25
   * - Hold slack, flow's report (ns)
     - +0.06
     - -0.15
   * - Cells in the channels
     - 1,362 lane cells and 1,317 buffers
     - fixed cells and the repair buffers that landed there

Logs, reports and databases of this run were not kept, and the build
machine has since been replaced, so no report lines can be quoted. Every
figure above comes from the runs table, record 02 and the message of
commit 85ab47f. That message gives +0.56 ns of setup at global routing,
which does not agree with the +0.25 ns of the table. Nothing that was kept
shows which build gave which figure, or whether run 03 was built from
exactly that commit, so both figures are stated as found. The hold
miss was not traced to a path in any kept text, and the area, the slews
and the detailed routing of this run were never checked. Run 04 routed the
layout to the end.
