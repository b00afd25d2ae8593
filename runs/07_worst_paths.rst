==============================================
07: worst paths and added cells of revision A
==============================================

This record looks at revision A after closure: where the remaining setup
slack sits at the slow corner in functional mode, and which cells layout
added to the synthesized netlist. Every figure comes from one clean build
of commit 6a87ddc, made with ``make gds``. Revision A's routed DEF is the
same, byte for byte, at the commit of this record. The build reproduces the cell area of 657,410 um2 that sign-off measured
on revision A (``runs/signoff.csv``), and the flow's own report after the
repair stage gives +0.41 ns of setup and +0.04 ns of hold.

Both reports are made by scripts that take any build, so they can be run
again on a later closure::

    WORST_PATHS_DEF=build/flow/8_final.def \
        openroad -exit -no_splash scripts/worst_paths.tcl
    openroad -exit -no_splash -python scripts/cell_breakdown.py \
        build/synth/lmd.v build/flow/8_final.def

``scripts/worst_paths.tcl`` times the routed DEF with OpenSTA in openroad,
on OpenROAD's own extraction with the platform's ``IHP_rcx_patterns.rules``,
with the slow Liberty alone, ``constraints/lmd.sdc`` in ``func`` mode and
the propagated clock. It reads the DEF because openroad does not read the
router's database (schema 0.139 against 0.129). It writes
``8_final_worst_paths.rpt`` beside the DEF, with a table and the full
report of the five worst endpoints of each group, and the worst read of
each line-buffer bank. 2,627 drivers have no parasitics, and all of them
are unconnected outputs (``Q_N`` of flops, unused ``A_DOUT`` pins).

Worst paths
===========

The worst setup slack of the whole design is +0.518 ns, from ``pt_ready``.
Sign-off gave +0.486 ns on revision A with its own extraction, so the
figures below are about 0.03 ns kinder than sign-off's. Register names are
given without their synthesis suffix (``$_DFF_PP0_`` and the like).

The worst path of each group splits as follows (ns). Launch and capture
are the clock network delays, start is the clock to output, the SRAM
access time or the input delay, and check is the setup time or the output
delay. Wire is the RC delay of the nets alone, because a long net's load
shows in the delay of the cell that drives it.

.. list-table::
   :header-rows: 1

   * - Group
     - Slack
     - Launch
     - Start
     - Cells (count)
     - Wire
     - Capture
     - Check
   * - SRAM read to capture
     - +1.094
     - 1.953
     - 5.569
     - 0 (0)
     - 0.000
     - 1.677
     - 0.329
   * - Lane datapath
     - +0.538
     - 1.854
     - 0.420
     - 5.702 (22)
     - 0.100
     - 1.745
     - 0.400
   * - Row setup
     - +0.524
     - 1.864
     - 5.482
     - 0.751 (3)
     - 0.015
     - 1.724
     - 0.335
   * - Row setup, register to register
     - +0.610
     - 2.138
     - 0.261
     - 5.632 (33)
     - 0.341
     - 1.895
     - 0.348
   * - Point port
     - +0.518
     - 1.873
     - 4.810
     - 1.309 (10)
     - 0.012
     - 1.666
     - 0.351
   * - Pixel input
     - +2.707
     - 1.873
     - 3.000
     - 0.923 (1)
     - 0.009
     - 1.744
     - 0.439

SRAM read to capture
--------------------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
   * - +1.094
     - ``u_fetch.u_line_buffer.g_bank[0].u_bank.u_macro/B_DOUT[21]``
     - ``u_fetch.u_line_buffer.captured[0][21]``
   * - +1.094
     - same bank, ``B_DOUT[22]``
     - ``captured[0][22]``
   * - +1.094
     - same bank, ``B_DOUT[23]``
     - ``captured[0][23]``
   * - +1.097
     - same bank, ``B_DOUT[28]``
     - ``captured[0][28]``
   * - +1.097
     - same bank, ``B_DOUT[20]``
     - ``captured[0][20]``

The SRAM access time (5.57 ns with the 5% derate) takes 75% of the period,
and the capture register at the pin adds no wire. The next largest term is
skew. Every bank is clocked 0.16 to 0.28 ns after its capture registers
(bank 0 by 0.28 ns), where the timing budgets of the specification allow
the banks to be clocked up to 0.4 ns before them and never after. The read
still meets with 1.09 ns, so nothing fails, but the late bank clock spends
time that the budget did not plan for. Next, the clock tree should reach
the bank clock pins no later than their capture registers, which gives
those 0.28 ns back.

Lane datapath
-------------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
   * - +0.538
     - ``u_fetch.u_engine.left[0]``
     - ``u_fetch.u_engine.read_address[23]``
   * - +0.579
     - ``u_fetch.u_engine.left[0]``
     - ``u_fetch.u_engine.read_address[55]``
   * - +0.597
     - ``u_fetch.u_engine.left[0]``
     - ``u_fetch.u_engine.read_address[54]``
   * - +0.607
     - ``u_fetch.u_engine.left[0]``
     - ``u_fetch.u_engine.read_address[22]``
   * - +0.647
     - ``u_fetch.u_engine.left[0]``
     - ``u_fetch.u_engine.read_address[53]``

Cell delay limits these paths: 22 cells of the fetch engine's source
address arithmetic. Of the 5.70 ns, 1.86 ns is spent from the input of one
``a22oi_1`` (``u_fetch.u_engine._1786_``) to the next logic cell, on an
inverter pair from setup repair and three ``buf_4`` slew repeaters that
carry a net of about 0.15 pF. The next change is to keep the engine's
address cone together near its loads, so that net shrinks, and to size its
driver up in place of the inverter pair. The lanes, the ridge filter and
the threshold have no path in the five worst.

Row setup
---------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
   * - +0.524
     - ``u_config.g_table[0].u_table.u_macro/A_DOUT[2]``
     - ``u_row_setup.entry_q[2]``
   * - +0.540
     - same macro, ``A_DOUT[8]``
     - ``u_row_setup.entry_q[8]``
   * - +0.558
     - same macro, ``A_DOUT[13]``
     - ``u_row_setup.entry_q[13]``
   * - +0.559
     - same macro, ``A_DOUT[12]``
     - ``u_row_setup.entry_q[12]``
   * - +0.561
     - same macro, ``A_DOUT[1]``
     - ``u_row_setup.entry_q[1]``

The row-table read is limited by the SRAM access time (5.48 ns) and by the
wire from the table on the north edge to row setup. It crosses that wire
on a ``buf_1`` from capacitance repair (0.41 ns into 0.067 pF), then the
two-table select. The next change is a larger buffer there, or the
``entry_q`` registers and their select placed beside the tables' pins,
which needs no change to the frozen RTL.

Inside row setup the worst path is +0.610 ns, from ``u_row_setup.step_q[1]``
to ``u_row_setup.row_x0[23]``. It holds 33 cells, 20 of them a ripple
carry chain, in which a ``dlygate4sd1`` placed by slew repair
(``load_slew11811``) costs 0.58 ns and an ``inv_8`` drives 0.33 pF.
Replacing that delay cell with a buffer is estimated to save about 0.4 ns.
The reciprocal's multiplier follows at +0.638 ns (``u_mult.b_q[8]`` to
``u_mult.part1_q[23]``, 32 cells).

Point port
----------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
   * - +0.518
     - ``pt_ready``
     - ``u_out_fifo.head_data[62]``
   * - +0.554
     - ``pt_ready``
     - ``u_out_fifo.next_data[20]``
   * - +0.559
     - ``pt_ready``
     - ``u_out_fifo.next_data[24]``
   * - +0.570
     - ``pt_ready``
     - ``u_out_fifo.next_data[3]``
   * - +0.575
     - ``pt_ready``
     - ``u_out_fifo.head_data[5]``

The port budget limits it: 4.81 ns of the 7.41 ns period is outside the
block. The output stage is also clocked 0.21 ns before the mean clock
arrival that the budget refers to, and ``pt_ready`` reaches its load
enables through 10 cells (1.31 ns), four of them inverters from setup
repair. The outputs are no concern: the worst, ``head_data[62]`` to
``pt_data[62]``, has +1.486 ns. The next change is to clock the output
stage at the mean arrival and to drive the ready fan-out from one buffer
tree, together an estimated 0.4 ns.

Pixel input
-----------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
   * - +2.707
     - ``pix_data[13]``
     - ``u_stream_rx.beat_data[13]``
   * - +2.733
     - ``pix_data[15]``
     - ``u_stream_rx.beat_data[15]``
   * - +2.748
     - ``pix_data[16]``
     - ``u_stream_rx.beat_data[16]``
   * - +2.760
     - ``pix_data[4]``
     - ``u_stream_rx.beat_data[4]``
   * - +2.764
     - ``pix_data[26]``
     - ``u_stream_rx.beat_data[26]``

The 3.0 ns input delay leaves room. Each path holds the port buffer and at
most one more cell, and hold repair turned the port buffer into a
``dlygate4sd3`` (0.89 ns) because the input may change right after the
edge. Nothing needs to change.

Cells added by layout
=====================

``scripts/cell_breakdown.py`` compares every instance of the routed DEF,
without fill, with the synthesized netlist by name. A new instance is sorted
by its master and the prefix of its name, which the flow's scripts and the
repairs give (``clkbuf_``, ``tree_``, ``input``, ``output``, ``hold``,
``load_slew``, ``rebuffer`` and so on). A tree buffer is counted with the
reset or the scan enable by the port at its root. The last column counts
the buffers and inverters that stand in the line-buffer channel fences,
which ``flow/channel_cells.tcl`` moved there. Areas are the cells' LEF
outlines, so the synthesized area reads 468,765 um2 where synthesis reports
468,574 um2 from Liberty.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
     - In the channels
   * - Synthesized netlist
     - 27,487
     - 468,765
     -
   * - Clock tree buffers
     - 1,495
     - 25,220
     - 137
   * - Reset tree
     - 669
     - 10,743
     - 19
   * - Scan-enable tree
     - 701
     - 11,244
     - 23
   * - Port buffers
     - 101
     - 865
     - 0
   * - SRAM input buffers
     - 1
     - 24
     - 0
   * - Hold buffers
     - 983
     - 11,315
     - 35
   * - Slew repair buffers
     - 1,493
     - 18,839
     - 458
   * - Capacitance repair buffers
     - 19
     - 147
     - 0
   * - Wire length repair buffers
     - 420
     - 3,785
     - 170
   * - Fanout repair buffers
     - 755
     - 5,538
     - 0
   * - Setup repair buffers and inverters
     - 3,780
     - 28,553
     - 620
   * - Setup repair logic
     - 51
     - 439
     - 0
   * - Macro tie cells
     - 414
     - 3,005
     - 0
   * - Other tie cells
     - 1
     - 7
     - 0
   * - Antenna diodes
     - 6
     - 33
     - 0
   * - Added in all
     - 10,889
     - 119,756
     - 1,462
   * - Removed
     - -1,364
     - -10,930
     -
   * - Flops swapped for scan flops (area change)
     - 4,888
     - +79,819
     -
   * - Sized up (area change)
     - 348
     - +1,276
     -
   * - Sized down (area change)
     - 597
     - -1,276
     -
   * - Routed layout without fill
     - 37,012
     - 657,410
     - 1,470

The removed cells are mostly synthesized buffers (1,143) and inverters
(166) that the repairs took out, and 9 of the 10 synthesized tie cells,
which the macro tie step replaced. Scan adds no cell of its own, since the
chains are stitched through the flops' scan inputs. It costs the swap to
scan flops and the scan-enable tree, 91,063 um2 together. Hold buffers
come to 1.72% of the cell area, as record 06 gives for revision A.

What was not checked
====================

Only setup at the slow corner in ``func`` mode was timed here. Hold, the
fast corner and ``shift`` mode were not, and the extraction is OpenROAD's
nominal one, not sign-off's. The sorting of added cells rests on name
prefixes. That ``rebuffer`` and ``remap`` cells come from setup repair is
read from the names and the repair log, not from a listing by the tool.
Sized up and sized down come out at exactly the same area, which was
checked cell by cell and is taken as the repair's own choice. The clock
tree's lateness at the banks disagrees with the specification's timing
budgets, and is left for the clock tree script or the specification to
settle.
