=================================================
05: stack above the FIFO, repair after routing
=================================================

In run 04 the slew misses left after routing (34 pins over 1.2 ns) were on
nets from the write and read logic above the stack into the lower channel.
The FIFO pair stood at the height of the lower channel, 41 um east of it, so
that channel's east end was closed and its nets went over the upper banks on
TopMetal1. The stack now stands 20 um above the FIFO pair, with a 60 um
routing corridor on its west side and a 20 um gap between its columns, and
the clock, reset and scan pins moved to the south edge under it.

A stage after detailed routing now extracts the routed wires, repairs slew
with a 25% margin for sign-off's maximum RC and hold with 30 ps in hand, and
routes the changed nets again. Its first version timed the design without
parasitics (the extraction was not read back) and changed so much that the
router did not converge in 13 minutes; reading the SPEF back fixed that.

Sign-off's timing checks on the result:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew13402/A 1.244 ns (at most 1.2)
    figures: period_ns=7.407 setup_slack_ns=0.47147 hold_slack_ns=0.04025

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Setup slack, slow corner (ns)
     - +0.21
     - +0.47
   * - Hold slack, fast corner (ns)
     - -0.21
     - +0.04
   * - Pins over their slew limit, slow corner
     - 34
     - 1
