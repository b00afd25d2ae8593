======================================
13: SRAM grid halo trial (dropped)
======================================

Release 1.1's power grid builder warns that the Metal1 rails of the first
row beside five macros (line-buffer banks 0, 2, 5 and 7 and the FIFO's upper
bank) have no via up to the straps over two strap pitches. The
capture registers stand on those rails, and sign-off's worst static drop,
0.655% on ``VDD`` (run 12), is at them. The macros' grid reached 4 um past
each macro, as far as the rows are cut, so the core grid left those rails
to the macros' grid. This trial narrowed the macros' grid to 2 um, a
change of one line in ``flow/pdn.tcl`` on release 1.1, and was dropped.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run
     - Change
     - Result
   * - 13a
     - Macro grid halo 2 um
     - The warning gone. Sign-off of revision A: SIGNOFF PASS, 31 checks,
       static drop 0.074% (``VSS``), setup +0.641 ns, hold +0.073 ns.
       Revision B: every check but the record of run 12's figures (4 cells
       changed, against 6). Project checks: the clock skew check failed,
       bank 7's read clock 0.139 to 0.415 ns ahead of its capture
       registers at the slow corner (plan: 0 to 0.4 ns).
   * - 13b
     - 13a, and each bank's read clock fed from the tree's buffer, a buffer
       of its own on the net one level up or that net, whichever the
       placement estimate puts inside the budget
     - Every bank inside on the estimate (bank 7 0.192 to 0.290 ns); on
       the routed layout bank 7 ran 0.140 to 0.446 ns ahead.
   * - 13c
     - 13b, and a sg13g2_buf_2 in front of ``B_CLK`` after routing for a
       bank over 0.37 ns
     - Banks 6 and 7 held back, too far: bank 6 -0.180 to 0.039 ns (its
       buffer left the full channel and drove 556 um of wire), bank 7
       -0.010 to 0.297 ns.

The capture registers of one bank reach their clock over 0.33 ns on the
routed layout, against 0.10 ns on the placement estimate, so a choice of
feed made before routing cannot hold the 0.4 ns window, and a buffer added
after routing has no room in a full channel. Release 1.1 keeps the 4 um
halo: its drop of 0.655% is within the 3% limit, and its read clocks are
inside the budget. A lower drop wants the halo change together with
capture-register clock leaves that are balanced within a bank, which is
left open (README, Open items).
