=========================
Staffa-LMD integration
=========================

Staffa-LMD (``lmd``) is a hard block of 2,330.40 x 1,553.58 um in IHP SG13G2,
placed once in the SoC. It takes the ISP's luma stream on its west edge,
offers point records to the DMA port on its east edge, and has its clock,
reset and test pins on the south edge. It runs on one clock at 135 MHz, and
its wires and supply straps stop at TopMetal1, so TopMetal2 over the whole
block is yours. The formats and the behaviour at the ports are defined in the
specification and the interface specification.

Both revisions have the same outline, pins, macros, clock tree and scan
chains. Revision A is signed off. Revision B is revision A after a timing
ECO and is not signed off (see `Revision B`_).

Ports
=====

The pins of the south edge are on Metal2 and those of the west and east edges
on Metal3. Positions are the pin centres in the block's own coordinates, with
the origin at the lower-left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 16 20 17 17

   * - Port
     - Dir
     - Width
     - Edge, layer
     - Position (um)
     - Budget in ``func``
     - Budget in ``shift``
   * - ``clk``
     - in
     - 1
     - south, Metal2
     - x = 847.20
     - 7.407 ns period
     - 40 ns period
   * - ``rst_n``
     - in
     - 1
     - south, Metal2
     - x = 851.52
     - asynchronous
     - held high
   * - ``scan_en``
     - in
     - 1
     - south, Metal2
     - x = 850.08
     - held low
     - held high
   * - ``test_mode``
     - in
     - 1
     - south, Metal2
     - x = 852.96
     - held low
     - held high
   * - ``scan_in[7:0]``
     - in
     - 8
     - south, Metal2
     - x = 733.44 to 743.52
     - input 2.96 ns
     - input 16 ns
   * - ``scan_out[7:0]``
     - out
     - 8
     - south, Metal2
     - x = 837.12 to 848.64
     - output 2.96 ns
     - output 16 ns
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``
     - in
     - 1 each
     - west, Metal3
     - y = 1,033.62 to 1,036.14
     - input 3.0 ns
     - input 3.0 ns
   * - ``pix_data[31:0]``
     - in
     - 32
     - west, Metal3
     - y = 1,037.40 to 1,076.46
     - input 3.0 ns
     - input 3.0 ns
   * - ``pt_valid``
     - out
     - 1
     - east, Metal3
     - y = 194.46
     - output 4.81 ns
     - output 4.81 ns
   * - ``pt_ready``
     - in
     - 1
     - east, Metal3
     - y = 196.98
     - input 4.81 ns
     - input 4.81 ns
   * - ``pt_data[63:0]``
     - out
     - 64
     - east, Metal3
     - y = 176.82 to 266.28
     - output 4.81 ns
     - output 4.81 ns

An input budget is the latest arrival of the signal at the pin, and an output
budget is the time that your logic needs after the pin, both measured from
the clock edge as the block's registers see it (see `Clock`_). The scan ports
take 40% of the period each way in both modes. The constraints drive every
input from a sg13g2_buf_4 and load every output with 10 fF, and every port
has a buffer at its pin.

The point port's budgets are the large ones because the DMA port sits across
the die behind its arbiter. ``pt_ready`` acts on the output stage's load
enables in the same cycle, without a register, so a late ``pt_ready`` cannot
be absorbed inside the block. The point port's pins face the output FIFO in
the south-east corner, and the pixel pins face the line buffer's channels.

Port results of revision A's sign-off, at the slow corner unless
stated:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Limit
   * - Worst output setup slack (``pt_data[62]``)
     - +1.442 ns
     - 0
   * - Worst output hold slack (``pt_data``), slow and fast corners
     - +0.622 ns, +0.210 ns
     - 0
   * - Worst setup slack of any path, with the ports at their budgets
     - +0.486 ns
     - 0
   * - Skew of the 246 port registers about their mean clock arrival
     - 0.151 ns
     - 0.5 ns

Clock
=====

``clk`` (SDC clock ``core_clk``) is the only clock. It runs at 135 MHz in
``func`` and 25 MHz in ``shift``. One tree from the ``clk`` pin reaches 4,912
clock pins: the 4,888 scan flops and the 24 clock pins of the SRAMs (both
ports of the ten two-port macros and the one port of each of the four
single-port macros). It is built from sg13g2_buf_4, sg13g2_buf_8 and
sg13g2_buf_16 with a sg13g2_buf_16 at the root. Seven clock gates
(sg13g2_slgcp_1) serve the four lanes, the ridge filter, row setup and the
pending configuration, and each gate has its ``SCE`` on ``scan_en`` so that
its branch shifts with the rest.

The port budgets are counted from the mean arrival of the clock at the
block's registers, not from the ``clk`` pin. When you budget a chip path to or
from a port, add the mean arrival of the same corner to your clock's arrival
at ``clk``. Sign-off measured these figures on revision A, and revision B's
differ by under 2 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Mean arrival at the registers (ns)
     - Skew at the port registers (ns)
   * - slow (1.08 V, 125 C)
     - 1.818
     - 0.151
   * - typical (1.20 V, 25 C)
     - 1.159
     - 0.081
   * - fast (1.32 V, -40 C)
     - 0.791
     - 0.044

The worst clock slew is 48.9 ps at the typical corner. The insertion delay
and skew of each group of sinks are given below, from ``make clock-skew``
on the layouts of the release run, with OpenROAD's nominal extraction at
every corner. Sign-off reads the slow corner's capacitance 12% higher, so
its slow arrivals are a few tens of picoseconds later (mean 1.818 ns against
1.76 ns here). The plan let the tree clock the line-buffer banks up to
0.4 ns before their capture registers and never after them. As built, each
bank is clocked 0.16 to 0.28 ns after its own capture registers, and the
read path keeps +1.09 ns of setup (run record 07).

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 16 16 16

   * - Corner
     - Sinks
     - Revision A insertion delay, min to max (ns)
     - Revision A skew (ns)
     - Revision B insertion delay, min to max (ns)
     - Revision B skew (ns)
   * - slow
     - line-buffer capture registers
     - 1.698 to 1.974
     - 0.276
     - 1.697 to 1.985
     - 0.288
   * - slow
     - lane registers
     - 1.746 to 1.793
     - 0.048
     - 1.745 to 1.793
     - 0.048
   * - slow
     - port registers
     - 1.685 to 1.900
     - 0.214
     - 1.685 to 1.899
     - 0.214
   * - slow
     - other flops
     - 1.667 to 2.023
     - 0.355
     - 1.667 to 2.022
     - 0.355
   * - slow
     - SRAM clock pins
     - 1.700 to 1.845
     - 0.145
     - 1.700 to 1.845
     - 0.145
   * - typical
     - line-buffer capture registers
     - 1.112 to 1.293
     - 0.181
     - 1.111 to 1.300
     - 0.188
   * - typical
     - lane registers
     - 1.130 to 1.165
     - 0.035
     - 1.130 to 1.165
     - 0.035
   * - typical
     - port registers
     - 1.100 to 1.239
     - 0.139
     - 1.099 to 1.239
     - 0.139
   * - typical
     - other flops
     - 1.082 to 1.388
     - 0.306
     - 1.082 to 1.387
     - 0.305
   * - typical
     - SRAM clock pins
     - 1.111 to 1.197
     - 0.087
     - 1.110 to 1.196
     - 0.086
   * - fast
     - line-buffer capture registers
     - 0.776 to 0.909
     - 0.133
     - 0.776 to 0.914
     - 0.138
   * - fast
     - lane registers
     - 0.784 to 0.810
     - 0.026
     - 0.784 to 0.810
     - 0.026
   * - fast
     - port registers
     - 0.773 to 0.867
     - 0.094
     - 0.772 to 0.867
     - 0.094
   * - fast
     - other flops
     - 0.756 to 1.020
     - 0.264
     - 0.756 to 1.019
     - 0.263
   * - fast
     - SRAM clock pins
     - 0.782 to 0.839
     - 0.057
     - 0.781 to 0.838
     - 0.057

Reset and test mode
===================

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 14 40

   * - Mode
     - ``clk``
     - ``scan_en``
     - ``test_mode``
     - ``rst_n``
   * - ``func``
     - 135 MHz
     - 0
     - 0
     - asynchronous, active low
   * - ``shift``
     - 25 MHz
     - 1
     - 1
     - held high

In ``func`` you may assert ``rst_n`` at any time. It must stay low for at
least four rising edges of ``clk``, and the clock must run during that time,
because the output FIFO and the output stage clear at a clock edge. All other
logic clears as soon as ``rst_n`` falls. The point port keeps running for the
first three rising edges that sample ``rst_n`` low, so a record offered there
is either transferred whole or withdrawn at an edge, and ``pt_valid`` is low
from the third edge on. After release the block ignores the beats at the
first two edges that sample ``rst_n`` high, takes beats from the third, and
discards them until one carries ``pix_sof``.

Reset clears the configuration and its flags, so frames stay disabled until
you have sent a camera packet and a complete row table. It does not clear
the row table, the line buffer or the background levels. The interface
specification, section Reset at the ports, gives the cycle-by-cycle
behaviour.

With ``test_mode`` high both internal resets follow ``rst_n`` directly, so
``rst_n`` becomes an asynchronous reset of every flop with no synchronizer
delay. Only ``func`` and ``shift`` are timed. Equivalence of the final
netlist with the RTL is proved with ``scan_en`` and ``test_mode`` at 0, and a
shift simulation checks every chain of the final netlist of each revision.

Scan chains
===========

The 4,888 flops form eight chains, chain ``n`` running from ``scan_in[n]`` to
``scan_out[n]``. The chains were stitched by location after the first global
placement. The flops, sorted by height, were split into eight bands of equal
count, chain 0 taking the southernmost band, and each band was walked in rows
of 30 um, west to east and east to west in turn. The two flops of each reset
synchronizer stand in order at the head of chains 0 and 1, so that no chain
ends on a synchronizer's first stage. Revision B keeps the chains unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Chain
     - Flops
     - Order from ``scan_in``
   * - 0
     - 612
     - core reset synchronizer (2), then band 0 (southernmost)
   * - 1
     - 613
     - port reset synchronizer (2), then band 1
   * - 2
     - 610
     - band 2
   * - 3
     - 611
     - band 3
   * - 4
     - 610
     - band 4
   * - 5
     - 611
     - band 5
   * - 6
     - 610
     - band 6
   * - 7
     - 611
     - band 7 (northernmost)

A full load takes 613 shift cycles, 24.5 us at 25 MHz. The position of every
flop is listed in ``build/flow/scan_chains.txt`` as chain, position and
instance name, with position 0 next to ``scan_in``.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``. The SRAM array
supply is joined to ``VDD`` inside the block. The supply pins are the block's
TopMetal1 straps, which run vertically over the full core height (y = 22 to
1,531 um), 4 um wide. ``VSS`` and ``VDD`` alternate every 30 um from
x = 40.16 um (``VSS``) to x = 2,290.16 um (``VDD``), 38 straps of each. Drop
your TopMetal2 grid onto them with TopVia2 along their length. Under the
straps the block has Metal1 rails and Metal5 stripes over every SRAM.

The specification allows 3% of static IR drop per rail from the chip's supply
to the cells. Sign-off's static analysis feeds each net from its TopMetal1
pins as ideal sources, at the power of the bench workload at the typical
corner, and finds the following drop inside the block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - Power, bench workload, typical corner
     - 51.5 mW
     - 51.6 mW
   * - Static drop, ``VSS``
     - 0.264% (3.17 mV)
     - 0.266% (3.20 mV)
   * - Static drop, ``VDD``
     - 0.050% (0.60 mV)
     - 0.050% (0.60 mV)

The figures are from the sign-off runs of the release (``runs/signoff.csv``).
The block therefore takes 0.27% of the 3% budget, and your grid from the
supply to the block's TopMetal1 pins must stay within 2.73% at the block's
current. The analysis sees the SRAMs only as their abstracts with their
Liberty power, so the drop inside a macro is not in these figures, and the
drop at the SRAMs is an estimate. The power figure leaves out glitch power,
because its activity comes from a simulation without cell delays.

Routing over the block
======================

The block routes its signals on Metal1 to TopMetal1 and crosses its macros on
Metal5 and TopMetal1, so you must not route on TopMetal1 or any lower layer
over the block. It has no wire, pin or supply shape on TopMetal2. You may run
chip signals and your supply grid on TopMetal2 anywhere over the block.
TopMetal2 runs horizontally in the kit, across the block's vertical straps.
Sign-off found no net above TopMetal1 in either revision.

Views
=====

``make gds`` builds revision A in ``build/flow/``, and ``make eco-b`` builds
revision B from it in ``build/flow_b/``. ``make views`` then writes the
hand-off views of each revision into its own folder, ``build/views/A/`` and
``build/views/B/``.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - View
     - File
     - Made from
   * - GDS
     - ``lmd.gds``
     - the merged GDS of the revision
   * - LEF abstract
     - ``lmd.lef``
     - the routed database
   * - Liberty, slow, typical and fast
     - ``lmd_slow.lib``, ``lmd_typ.lib``, ``lmd_fast.lib``
     - the routed database with that corner's SPEF
   * - Netlist without power pins
     - ``lmd.v``
     - the routed database
   * - Netlist with power pins
     - ``lmd_pg.v``
     - the routed database
   * - SPEF, slow, typical and fast
     - ``lmd_slow.spef``, ``lmd_typ.spef``, ``lmd_fast.spef``
     - one extraction with the kit's rules
   * - SDC, ``func`` and ``shift``
     - ``lmd_func.sdc``, ``lmd_shift.sdc``
     - the project's constraints for the revision

Each corner is written in a session of its own that reads only that corner's
cell and SRAM libraries. The kit's extraction rules are nominal, so the slow
SPEF carries 12% more wire capacitance and the fast SPEF 12% less, as
sign-off's maximum and minimum RC do. The SDC takes its port budgets against
the revision's own clock tree, and the SDC and the Liberty views leave out
the input driver, so that you add your own. ``make views-update`` copies the
LEF and Liberty views of both revisions into ``views/A/`` and ``views/B/`` of
the repository.

The kit has slow, typical and fast Liberty views of all three SRAMs, so no
timing figure in this document rests on a typical-only SRAM model. The fast
corner pairs standard cells at -40 C with SRAMs at -55 C, the only fast SRAM
corner in the kit. Sign-off does not check the hand-off views themselves.

Revision B
==========

Revision B is the automotive Grade 1 stepping. It is made by a timing ECO on
revision A's routed layout, which may add buffers and resize or move cells
only. The RTL, ports, pin positions, outline, macros, clock tree and scan
chains are those of revision A, so you can exchange the two without changing
your floorplan, grid or pin routing. You must time each revision with its own
views and limits.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision A
     - Revision B
   * - Hold uncertainty
     - 40 ps
     - 60 ps
   * - Maximum transition
     - 1.2 ns
     - 0.8 ns
   * - Cells added by the ECO
     -
     - 309 (170 hold buffers, 133 slew buffers, 6 others)
   * - Cells resized or moved by the ECO
     -
     - 260 (168 resized, 92 moved, 53 of them both)
   * - Hold-buffer share of cell area
     - 1.72%
     - 1.89%
   * - Worst setup slack, slow corner
     - +0.486 ns
     - +0.487 ns
   * - Worst hold slack, fast corner
     - +0.037 ns
     - +0.043 ns
   * - Pins over the transition limit, slow corner
     - none
     - 24, worst 1.137 ns
   * - Sign-off
     - SIGNOFF PASS
     - not signed off

The 24 pins over revision B's transition limit lie on long nets, most of
them across the line-buffer stack, that the ECO could not shorten without
changing revision A's placement. They are listed as open with their figure
(run record 08), and revision B is handed off from its best routed database
until they are closed. Its macros and pins are where revision A has them,
and its netlist is proved equal to revision A's.
