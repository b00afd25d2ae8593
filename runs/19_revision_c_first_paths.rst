==================================
19: Revision C's first paths
==================================

The frozen RTL was synthesized and laid out at 6.250 ns with scan flops,
clock gates, 5% derates and 0.2 ns of setup uncertainty, in revision B's
die with B's pins, as far as global routing. The read clocks were still
revision A's (each line-buffer bank's ``B_CLK`` one level up the tree).
Synthesis gave 26,039 logic cells and 4,888 flops, and an ideal worst slack
of -1.064 ns (a lane's weighting, before any repair).

At global routing the worst slack was -0.600 ns and the total -64.71 ns.
The failing endpoints fell in these groups (count, worst slack):

.. code-block:: text

      64   -0.600  pt_ready -> u_out_fifo.head_data[*]
      64   -0.569  pt_ready -> u_out_fifo.next_data[*]
       4   -0.540  u_out_fifo.u_high.u_macro/B_DOUT[*] -> u_out_fifo.held_data[*]
      60   -0.442  pt_ready -> u_out_fifo.held_data[*]
       8   -0.219  u_stream_rx.line[*] -> u_ridge.input_row[*]
       6   -0.179  u_fetch.g_lane[*].u_lane.sum_weight_top[*] -> ...pixel[*]
      12   -0.094  u_config.g_table[*].u_table.u_macro/A_DOUT[*] -> u_row_setup.entry_q[*]
      19   -0.051  u_fetch.u_line_buffer.g_bank[*].u_bank.u_macro/B_DOUT[*] -> ...captured[*][*]

The estimate from release 1.2's sign-off (221 endpoints in three groups)
held in kind. ``pt_ready`` into the output stage's 196 registers was the
worst group, as review finding C2 said. The row-table read was -0.094 ns,
not -0.57 ns, because the row table's capture register stands between
its two macros. Bank 4's read clock arrived 0.217 ns after its capture
registers, since the tree builder had balanced the bank against other
sinks: the one-level move of A gives no lead at all in C's tree. Logic
paths within 0.22 ns reached global routing, which reads about 0.8 ns
worse than sign-off in A (-0.25 ns there against +0.583 ns).

Two fixes follow. The output stage needs an RTL change, since at one head
register the input and output sides summed to -0.3 ns. Every macro read
needs a lead that the flow sets and a check holds (run record 20).
