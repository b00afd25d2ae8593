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

Revisions A, B and B1 have the same outline, pins, macros, clock tree and
scan chains. Revision B is revision A after a timing ECO (see `Revision
B`_), and B1 is B after a metal-only ECO (see `Revision B1`_). Revision C,
the 160 MHz grade, has B's outline and pins and its own cells, clock tree
and views (see `Revision C`_). Revision C1 is C with more clock gating,
drawing less power with the same ports (see `Revision C1`_). Revision D is
C1 in the chip's smaller slot, with its own die, pin positions and views
and C1's pin order (see `Revision D`_). Release 1.1
laid revision A out again on a
new floorplan, which moved the pins of the west and south edges; see
`Changes from release 1.0`_. Release 1.8 laid all seven revisions out
again, and every measured figure of a revision in this guide is from its
sign-off runs and project checks (run record 34). The power on a simulated
1080p frame is from ``make power-frame-c`` to ``power-frame-e`` on the same
layouts (``tests/power/README.rst``), and the sections on changes from
earlier releases give those releases' figures.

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
     - x = 1,221.60
     - 7.407 ns period
     - 40 ns period
   * - ``rst_n``
     - in
     - 1
     - south, Metal2
     - x = 1,223.04
     - asynchronous
     - held high
   * - ``scan_en``
     - in
     - 1
     - south, Metal2
     - x = 1,210.08
     - held low
     - held high
   * - ``test_mode``
     - in
     - 1
     - south, Metal2
     - x = 1,224.48
     - held low
     - held high
   * - ``scan_in[7:0]``
     - in
     - 8
     - south, Metal2
     - x = 1,107.84 to 1,204.32
     - input 2.96 ns
     - input 16 ns
   * - ``scan_out[7:0]``
     - out
     - 8
     - south, Metal2
     - x = 1,158.24 to 1,171.20
     - output 2.96 ns
     - output 16 ns
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``
     - in
     - 1 each
     - west, Metal3
     - y = 976.92 to 979.44
     - input 3.0 ns
     - input 3.0 ns
   * - ``pix_data[15:0]``
     - in
     - 16
     - west, Metal3
     - y = 606.48 to 625.38
     - input 3.0 ns
     - input 3.0 ns
   * - ``pix_data[31:16]``
     - in
     - 16
     - west, Metal3
     - y = 980.70 to 999.60
     - input 3.0 ns
     - input 3.0 ns
   * - ``pt_valid``
     - out
     - 1
     - east, Metal3
     - y = 204.54
     - output 4.81 ns
     - output 4.81 ns
   * - ``pt_ready``
     - in
     - 1
     - east, Metal3
     - y = 200.76
     - input 4.81 ns
     - input 4.81 ns
   * - ``pt_data[63:0]``
     - out
     - 64
     - east, Metal3
     - y = 179.34 to 280.14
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
be absorbed inside the block. The point port's pins face the output FIFO's
channel in the south-east corner, and the pixel pins stand at the west ends
of the second and third line-buffer channels, whose buffers carry them
through the channel to the receiver.

Port results of revision A's sign-off, at the slow corner unless
stated:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Limit
   * - Worst output setup slack (``pt_data[27]``)
     - +1.347 ns
     - 0
   * - Worst output hold slack (``pt_data``), slow and fast corners
     - +0.612 ns, +0.220 ns
     - 0
   * - Worst setup slack of any path, with the ports at their budgets
       (``pt_ready`` into the output stage)
     - +0.600 ns
     - 0
   * - Skew of the 247 port registers about their mean clock arrival
     - 0.071 ns
     - 0.5 ns

Clock
=====

``clk`` (SDC clock ``core_clk``) is the only clock. It runs at 135 MHz in
``func`` and 25 MHz in ``shift``. One tree from the ``clk`` pin reaches 4,985
clock pins: the 4,889 scan flops, the 72 spare flops and the 24 clock pins
of the SRAMs (both
ports of the ten two-port macros and the one port of each of the four
single-port macros). It is built from sg13g2_buf_4, sg13g2_buf_8 and
sg13g2_buf_16 with a sg13g2_buf_16 at the root. Seven clock gates
(sg13g2_slgcp_1) serve the four lanes, the ridge filter, row setup and the
pending configuration, and each gate has its ``SCE`` on ``scan_en`` so that
its branch shifts with the rest.

The port budgets are counted from the mean arrival of the clock at the
block's registers, not from the ``clk`` pin. When you budget a chip path to or
from a port, add the mean arrival of the same corner to your clock's arrival
at ``clk``. Sign-off measured these figures on revision A. Revision B's and
B1's mean arrivals differ from them by under 1 ps and their port skews by
under 4 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Corner
     - Mean arrival at the registers (ns)
     - Skew at the port registers (ns)
   * - slow (1.08 V, 125 C)
     - 1.363
     - 0.071
   * - typical (1.20 V, 25 C)
     - 0.861
     - 0.051
   * - fast (1.32 V, -40 C)
     - 0.576
     - 0.040

The worst clock slew is 49.7 ps at the typical corner. The insertion delay
and skew of each group of sinks are given below, from ``make clock-skew``
on the layouts of the release, extracted with the technology LEF's via
resistance and each corner's capacitance scaling as sign-off extracts them.
The tree takes each line-buffer bank's read clock (``B_CLK``) one level up,
so that it arrives ahead of the bank's 32 capture registers, as the plan's
read budget wants (0 to 0.4 ns ahead). In revision A it arrives 0.091 to
0.327 ns ahead at the slow corner, 0.050 to 0.205 ns at the typical one and
0.014 to 0.132 ns at the fast one, and in revisions B and B1 within 4 ps of
that. The clock skew check fails outside the budget. Revision B1's tree is
revision B's, and its insertion delays below differ from B's by 1 ps at
most.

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
     - 1.317 to 1.566
     - 0.249
     - 1.317 to 1.566
     - 0.249
   * - slow
     - lane registers
     - 1.361 to 1.434
     - 0.073
     - 1.361 to 1.434
     - 0.073
   * - slow
     - port registers
     - 1.291 to 1.433
     - 0.142
     - 1.291 to 1.433
     - 0.142
   * - slow
     - other flops
     - 1.288 to 1.580
     - 0.292
     - 1.288 to 1.580
     - 0.292
   * - slow
     - SRAM clock pins
     - 1.165 to 1.490
     - 0.325
     - 1.165 to 1.490
     - 0.325
   * - typical
     - line-buffer capture registers
     - 0.838 to 0.972
     - 0.134
     - 0.838 to 0.972
     - 0.134
   * - typical
     - lane registers
     - 0.865 to 0.912
     - 0.048
     - 0.865 to 0.912
     - 0.048
   * - typical
     - port registers
     - 0.809 to 0.910
     - 0.101
     - 0.809 to 0.910
     - 0.101
   * - typical
     - other flops
     - 0.807 to 0.979
     - 0.172
     - 0.807 to 0.979
     - 0.172
   * - typical
     - SRAM clock pins
     - 0.737 to 0.958
     - 0.220
     - 0.737 to 0.958
     - 0.220
   * - fast
     - line-buffer capture registers
     - 0.565 to 0.653
     - 0.088
     - 0.565 to 0.653
     - 0.088
   * - fast
     - lane registers
     - 0.583 to 0.613
     - 0.030
     - 0.583 to 0.613
     - 0.030
   * - fast
     - port registers
     - 0.539 to 0.615
     - 0.076
     - 0.539 to 0.615
     - 0.076
   * - fast
     - other flops
     - 0.534 to 0.637
     - 0.103
     - 0.534 to 0.637
     - 0.103
   * - fast
     - SRAM clock pins
     - 0.498 to 0.653
     - 0.156
     - 0.498 to 0.653
     - 0.156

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

The 4,889 flops and the 72 spare flops form eight chains, chain ``n``
running from ``scan_in[n]`` to
``scan_out[n]``. The chains were stitched by location after the first global
placement. The die was walked in rows of 30 um from south to north, west to
east and east to west in turn, with each line-buffer channel's 64 capture
registers walked as one item from the channel's east end (west along its
lower half and back along its upper half), and the walk was cut into eight
chains of equal length, chain 0 at the south. The two flops of each reset
synchronizer stand in order at the head of chains 0 and 1, so that no chain
ends on a synchronizer's first stage, and no scan connection runs over a
macro of the line buffer. Revisions B and B1 keep the chains unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Chain
     - Flops
     - Order from ``scan_in``
   * - 0
     - 621
     - core reset synchronizer (2), then the first eighth of the walk
       (southernmost)
   * - 1
     - 622
     - port reset synchronizer (2), then the second eighth
   * - 2
     - 619
     - the third eighth
   * - 3
     - 620
     - the fourth eighth
   * - 4
     - 620
     - the fifth eighth
   * - 5
     - 619
     - the sixth eighth
   * - 6
     - 620
     - the seventh eighth
   * - 7
     - 620
     - the last eighth (northernmost)

A full load takes 622 shift cycles, 24.9 us at 25 MHz. The position of every
flop is listed in ``build/flow/scan_chains.txt`` as chain, position and
instance name, with position 0 next to ``scan_in``.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``. The SRAM array
supply is joined to ``VDD`` inside the block. The supply pins are the block's
TopMetal1 straps, which run vertically over the full core height (y = 22 to
1,531 um), 4 um wide. ``VSS`` and ``VDD`` alternate every 30 um from
x = 40.16 um (``VSS``) to x = 2,290.16 um (``VDD``), 38 straps of each, and
two short ``VDD`` pieces stand at x = 744.74 um beside the row table
(y = 1,212.75 to 1,297.17 and 1,394.19 to 1,531.53 um), because the street
there is too narrow for a strap pair (the plan, section Routing and
power). Drop
your TopMetal2 grid onto them with TopVia2 along their length. Under the
straps the block has Metal1 rails and Metal5 stripes over every SRAM.

The specification allows 3% of static IR drop per rail from the chip's supply
to the cells. Sign-off's static analysis feeds each net from its TopMetal1
pins as ideal sources, at the power of the bench workload at the typical
corner, and finds the following drop inside the block.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Revision A
     - Revision B
     - Revision B1
   * - Power, bench workload, typical corner
     - 53.8 mW
     - 53.8 mW
     - 53.8 mW
   * - Static drop, ``VDD``
     - 0.076% (0.91 mV)
     - 0.076% (0.91 mV)
     - 0.076% (0.91 mV)
   * - Static drop, ``VSS``
     - 0.073% (0.88 mV)
     - 0.073% (0.88 mV)
     - 0.073% (0.88 mV)

The figures are from the sign-off runs of the release (``runs/signoff.csv``).
The block therefore takes 0.08% of the 3% budget, and your grid from the
supply to the block's TopMetal1 pins must stay within 2.92% at the block's
current. The worst drop is at clock buffers (``clkbuf_5_1_0_clk`` on
``VDD``, ``clkbuf_7_30__f_clk`` on ``VSS``) (release 1.1: 0.66%, at capture
registers whose rails had no via up to the straps). The analysis sees the
SRAMs only as their abstracts with their Liberty power, so the drop inside
a macro is not in these figures, and the drop at the SRAMs is an estimate.
The power figure leaves out glitch power, because its activity comes from a
simulation without cell delays.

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

``make gds`` builds revision A in ``build/flow/``, ``make eco-b`` builds
revision B from it in ``build/flow_b/``, and ``make eco-b1`` builds revision
B1 from B in ``build/flow_b1/``. ``make views`` then writes the hand-off
views of each revision into its own folder, ``build/views/A/``,
``build/views/B/`` and ``build/views/B1/``.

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
     - one extraction with the kit's rules and the technology LEF's via
       resistance
   * - SDC, ``func`` and ``shift``
     - ``lmd_func.sdc``, ``lmd_shift.sdc``
     - the project's constraints for the revision

Each corner is written in a session of its own that reads only that corner's
cell and SRAM libraries. The kit's extraction rules are nominal, so the slow
SPEF carries 12% more wire capacitance and the fast SPEF 12% less, as
sign-off's maximum and minimum RC do. The SDC takes its port budgets against
the revision's own clock tree, and the SDC and the Liberty views leave out
the input driver, so that you add your own. ``make views-update`` copies the
LEF and Liberty views of every revision into ``views/A/``, ``views/B/`` and
``views/B1/`` of the repository.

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
     - 57 (57 hold buffers, 0 slew buffers)
   * - Cells resized or moved by the ECO
     -
     - 4 (4 resized, 0 moved)
   * - Hold-buffer share of cell area
     - 1.42%
     - 1.48%
   * - Worst setup slack, slow corner
     - +0.600 ns
     - +0.600 ns
   * - Worst hold slack, fast corner
     - +0.080 ns
     - +0.060 ns
   * - Worst transition, slow corner
     - 0.608 ns (``max_length9888/A``)
     - 0.608 ns (``max_length9888/A``)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS

Revision B's macros and pins are where revision A has them, its clock tree
and logic are unchanged (sign-off's frozen checks), and its netlist is
proved equal to revision A's. Revision A's own flow repairs slew against
revision B's 0.8 ns, so the ECO was spent on hold.

Revision B1
===========

Revision B1 is revision B with three flags in the status trailer: bits 2, 3
and 4 tell you that a camera, threshold or row-table packet was accepted in
the frame (the interface specification, section Point port, and the
specification, section Status trailer). Revisions A and B send these bits as
0. B1 is made by a metal-only ECO on revision B's routed layout: it has B's
cells in B's places, fill included, and differs from B only on Metal1,
Via1, Metal2, Via2 and Metal3. Its ports, pin shapes, outline, supply
straps, clock tree and scan chains are B's, so it drops into the same
floorplan, grid and pin routing, and its limits are B's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision B
     - Revision B1
   * - Status trailer bits [4:2]
     - 0
     - accepted camera, threshold and row-table packets
   * - Pins and LEF pin shapes
     - as revision A
     - as revision B
   * - Mean clock arrival at the registers, slow / typical / fast
     - 1.363 / 0.861 / 0.576 ns
     - 1.363 / 0.861 / 0.576 ns
   * - Worst setup slack, slow corner
     - +0.600 ns
     - +0.600 ns
   * - Worst hold slack over 60 ps, fast corner
     - +0.060 ns
     - +0.060 ns
   * - Worst transition, slow corner
     - 0.608 ns
     - 0.705 ns (``spare_11_aoi21_0/B1``, a patch net)
   * - Power, bench workload, typical corner
     - 53.8 mW
     - 53.8 mW
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS

Time B1 with its own views (``views/B1/``). Its Liberty arcs at the ports
are B's, since the change stays inside the block, and its LEF abstract has
B's pins and obstructions on Metal4 and above. The ECO record
(``make project-checks``, ``build/reports/eco_b1_record.rst``) lists the
spares used, the changed points, the nets whose wires changed and the masks
that changed.

Revision C
==========

Revision C is the 160 MHz grade of revision B. It has B's function and
behaves cycle for cycle as B at every port, so your DMA and ISP interfaces
see no change but the clock. It is laid out again from the RTL, in B's die
with every pin at B's position on B's layer and with B's pin shapes, so it
takes B's place in your floorplan and pin routing. Its macros and supply
straps stand where B has them. Everything else is its own: its cells,
clock tree, scan chains and views (``views/C/``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision B
     - Revision C
   * - Clock ``clk``
     - 7.407 ns (135 MHz)
     - 6.250 ns (160 MHz)
   * - Port budgets in ``func``
     - pixel stream 3.0 ns in, point port 4.81 ns each way
     - the same, in nanoseconds
   * - Pins and LEF pin shapes
     - as revision A
     - as revision B
   * - Mean clock arrival at the registers, slow / typical / fast
     - 1.363 / 0.861 / 0.576 ns
     - 1.395 / 0.882 / 0.594 ns
   * - Port register skew, slow corner
     - 0.071 ns
     - 0.359 ns
   * - Worst setup slack, slow corner
     - +0.600 ns
     - +0.027 ns
   * - Worst hold slack over 60 ps, fast corner
     - +0.060 ns
     - +0.054 ns
   * - Worst transition, slow corner
     - 0.608 ns
     - 0.604 ns
   * - Power, bench workload, typical corner
     - 53.8 mW
     - 62.2 mW
   * - Static IR drop inside the block
     - 0.08%
     - 0.10%
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, and from release 1.4 also at the release bars

The block's share of the static drop is 0.10% of the 3% per rail, so your
grid may take the rest, as for B. The power rises with the clock and with
the larger output stage. The bench workload keeps rows in flight in about
half of all cycles. On 1080p60 video, where that share is about 4%, C is
estimated to draw about 39 mW at the typical corner, most of it clock
power (run record 23). This is an estimate from the workload's figures,
not a sign-off result, so budget your supply for the 62.2 mW. Time C with its own views. Its point-port
registers are clocked later than the mean arrival by about 0.4 ns, inside
sign-off's 0.5 ns, so that ``pt_ready`` and ``pt_data`` share the port's
1.44 ns, and the Liberty arcs at those pins include it.

Revision C1
===========

Revision C1 is revision C with more clock gating and a clock tree built
for power. Every output bit is C's in every cycle after reset, so it takes
C's place with no change to your interfaces, floorplan or pin routing: it
has C's clock, port budgets, die, pins and macro positions. Its cells,
clock tree, scan chains and views (``views/C1/``) are its own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision C
     - Revision C1
   * - Clock ``clk``, port budgets, pins
     - 6.250 ns, as B
     - the same
   * - Mean clock arrival at the port registers, slow / typical / fast
     - 1.395 / 0.882 / 0.594 ns
     - 1.491 / 0.939 / 0.624 ns
   * - Port register skew, slow corner
     - 0.359 ns
     - 0.368 ns
   * - Worst setup slack, slow corner
     - +0.027 ns
     - +0.088 ns
   * - Worst hold slack over 60 ps, fast corner
     - +0.054 ns
     - +0.079 ns
   * - Worst transition, slow corner
     - 0.604 ns
     - 0.608 ns
   * - Power, bench workload, typical corner
     - 62.2 mW
     - 51.4 mW
   * - Power, a simulated 1080p frame, typical corner
     - 30.2 mW
     - 19.7 mW
   * - Static IR drop inside the block
     - 0.10%
     - 0.10%

C1's insertion delay is about 0.1 ns longer than C's, because its leaf
buffers are fewer and drive more sinks each, so balance your clock to its
own Liberty arcs rather than C's. Scan shift is as in C: every gate is open
while ``scan_en`` is high. Budget your supply for the 51.4 mW of the
workload. The frame figure is from a simulation of one frame on the routed
netlist (``tests/power/README.rst``) and is lower because rows are fetched
in fewer cycles.

Revision D
==========

Revision D is revision C1 laid out again for the chip's smaller slot: the
same RTL, function, clock and port budgets, in a die of
2,018.88 x 1,345.68 um with its own cells, clock tree, scan chains and
views (``views/D/``). Each edge keeps C1's pins in C1's order, on the same
layers, and each group of pins keeps C1's spacing; only the positions
along the edges are new. The supplies are on TopMetal1 straps, as in C1,
and TopMetal2 over the block is yours.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Port
     - Edge
     - Layer
     - Position in D (um)
   * - ``clk``, ``rst_n``, ``test_mode``
     - south
     - Metal2
     - x = 1,065.12, 1,066.56, 1,068.00
   * - ``scan_en``
     - south
     - Metal2
     - x = 1,053.60
   * - ``scan_in[7:0]``
     - south
     - Metal2
     - x = 951.36 to 1,047.84
   * - ``scan_out[7:0]``
     - south
     - Metal2
     - x = 1,001.76 to 1,014.72
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``
     - west
     - Metal3
     - y = 822.36 to 824.88
   * - ``pix_data[15:0]``
     - west
     - Metal3
     - y = 502.32 to 521.22
   * - ``pix_data[31:16]``
     - west
     - Metal3
     - y = 826.14 to 845.04
   * - ``pt_ready``, ``pt_valid``
     - east
     - Metal3
     - y = 190.68, 194.46
   * - ``pt_data[63:0]``
     - east
     - Metal3
     - y = 169.26 to 270.06

The pixel pins face the second and third line-buffer channels from the
south, and the point port the output FIFO's channel in the south-east
corner, as in C1. The figures below are from D's sign-off in the release run of 1.8 (run
record 34):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision C1
     - Revision D
   * - Die
     - 2,330.40 x 1,553.58 um
     - 2,018.88 x 1,345.68 um
   * - Mean clock arrival at the port registers, slow / typical / fast
     - 1.491 / 0.939 / 0.624 ns
     - 1.530 / 0.963 / 0.637 ns
   * - Port register skew, slow corner
     - 0.368 ns
     - 0.273 ns
   * - Worst setup slack, slow corner
     - +0.088 ns
     - +0.012 ns
   * - Worst hold slack over 60 ps, fast corner
     - +0.079 ns
     - +0.077 ns
   * - Worst transition, slow corner
     - 0.608 ns
     - 0.598 ns
   * - Power, bench workload, typical corner
     - 51.4 mW
     - 46.8 mW
   * - Power, a simulated 1080p frame, typical corner
     - 19.7 mW
     - 15.6 mW
   * - Static IR drop inside the block
     - 0.10%
     - 0.08%

Balance your clock to D's own Liberty arcs: its mean insertion delay is
39 ps longer than C1's at the slow corner. D draws 4.6 mW less than C1
on the workload and has C1's supply straps, so C1's supply budget covers it.

Revision E
==========

Revision E takes revision D's place: the same die, pins, pin order, layers
and supply straps, checked by sign-off against D's routed layout, and the
function of C1 in every cycle. Its memories differ, so its views
(``views/E/``), clock tree, scan chains and power are its own. The pins are
D's:

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Port
     - Edge
     - Layer
     - Position in D (um)
   * - ``clk``, ``rst_n``, ``test_mode``
     - south
     - Metal2
     - x = 1,065.12, 1,066.56, 1,068.00
   * - ``scan_en``
     - south
     - Metal2
     - x = 1,053.60
   * - ``scan_in[7:0]``
     - south
     - Metal2
     - x = 951.36 to 1,047.84
   * - ``scan_out[7:0]``
     - south
     - Metal2
     - x = 1,001.76 to 1,014.72
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``
     - west
     - Metal3
     - y = 822.36 to 824.88
   * - ``pix_data[15:0]``
     - west
     - Metal3
     - y = 502.32 to 521.22
   * - ``pix_data[31:16]``
     - west
     - Metal3
     - y = 826.14 to 845.04
   * - ``pt_ready``, ``pt_valid``
     - east
     - Metal3
     - y = 190.68, 194.46
   * - ``pt_data[63:0]``
     - east
     - Metal3
     - y = 169.26 to 270.06

E has 12 SRAM macros instead of D's 14. The chip's memory test serves
two fewer, and none of them is reached from the block's ports: every BIST
input is tied inactive inside the block, the delay inputs are tied to 1,
and the write masks to all ones.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Instance
     - Kit cell
     - Use
   * - ``u_fetch.u_line_buffer.g_bank[0].u_bank.u_macro`` to ``g_bank[7]``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - line buffer, eight banks
   * - ``u_out_fifo.u_low.u_macro``, ``u_out_fifo.u_high.u_macro``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - output FIFO, low and high words
   * - ``u_config.u_table.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - row table, 512 entries
   * - ``u_threshold.u_level.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - background levels, 512 rows

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Macro pins
     - Tie inside the block
   * - ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
       ``A_BIST_CLK`` (and ``B_`` on the two-port cells)
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM`` (and ``B_``)
     - all 0
   * - ``A_DLY`` (and ``B_DLY``)
     - 1, as the datasheet asks
   * - ``A_BM``, the write mask
     - all 1
   * - ``B_BM`` of the two-port cells, whose port B only reads
     - all 0

The 512-deep cells are read in two cycles inside the block. The timing
views leave out the block's internal multicycle paths, as the view writer
does with every exception that names ``-through`` or ``-to``; no such path
reaches a port. The figures below are from E's sign-off (run record 34):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision D
     - Revision E
   * - Mean clock arrival at the port registers, slow / typical / fast
     - 1.530 / 0.963 / 0.637 ns
     - 1.511 / 0.953 / 0.638 ns
   * - Port register skew, slow corner
     - 0.273 ns
     - 0.260 ns
   * - Worst setup slack, slow corner
     - +0.012 ns
     - +0.044 ns
   * - Worst hold slack over 60 ps, fast corner
     - +0.077 ns
     - +0.076 ns
   * - Worst transition, slow corner
     - 0.598 ns
     - 0.600 ns
   * - Power, bench workload, typical corner
     - 46.8 mW
     - 45.2 mW
   * - Power, a simulated 1080p frame, typical corner
     - 15.6 mW
     - 14.4 mW
   * - Static IR drop inside the block
     - 0.08%
     - 0.09%

Balance your clock to E's own Liberty arcs: its mean insertion delay is
19 ps shorter than D's at the slow corner. E draws 1.6 mW less than D on
the workload, so D's supply budget covers it.

Changes from release 1.1
========================

Release 1.2 lays revision A out again with a spare-cell population (the
plan, section Spare cells) and the grid fix beside the SRAMs, makes
revision B again from it with the same ECO script, and adds revision B1.
The RTL of A and B, the ports, the outline, the pin positions, the supply
straps and the layers are those of release 1.1. What the chip sees
differently:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.1
     - Release 1.2
   * - Mean clock arrival at the registers, slow / typical / fast
     - 1.327 / 0.834 / 0.556 ns
     - 1.394 / 0.877 / 0.583 ns
   * - Port register skew, slow corner
     - 0.078 ns
     - 0.236 ns
   * - Static IR drop inside the block
     - 0.66%
     - 0.08%
   * - Power, bench workload, typical corner
     - 53.0 mW
     - 53.3 mW (A and B), 53.4 mW (B1)
   * - Revisions
     - A and B
     - A, B and B1
   * - Views
     - ``views/A``, ``views/B`` of release 1.1
     - renewed for A and B, new for B1

Changes from release 1.0
========================

Release 1.1 laid revision A out again, with the line buffer as one column
on the west edge (run record 10), and made revision B again from it. The
RTL, the ports, the outline, the supply straps and the layers are those of
release 1.0. What the chip sees differently:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.0
     - Release 1.1
   * - Pixel pins (west edge)
     - y = 1,033.62 to 1,076.46 um, together
     - ``pix_data[15:0]`` at y = 606.48 to 625.38 um, the rest at
       y = 976.92 to 999.60 um
   * - Clock, reset, test and scan pins (south edge)
     - x = 733.44 to 852.96 um
     - x = 1,107.84 to 1,224.48 um
   * - Point port pins (east edge)
     - y = 176.82 to 266.28 um
     - y = 179.34 to 280.14 um
   * - Mean clock arrival at the registers, slow / typical / fast
     - 1.818 / 1.159 / 0.791 ns
     - 1.327 / 0.834 / 0.556 ns
   * - Port register skew, slow corner
     - 0.151 ns
     - 0.078 ns
   * - Static IR drop inside the block
     - 0.27%
     - 0.66%
   * - Power, bench workload, typical corner
     - 51.5 mW
     - 53.0 mW
   * - Revision B
     - not signed off (24 pins over 0.8 ns)
     - signed off
   * - Views
     - ``views/A``, ``views/B`` of release 1.0
     - renewed: LEF abstracts with the new pin positions and obstructions,
       Liberty at each corner with the new arcs
