===============================
06: revision B timing ECO
===============================

Revision B is made by ``flow/eco_b.tcl`` on revision A's routed layout,
against 60 ps of hold margin and 0.8 ns of slew: one repair round (slew with
a 25% margin, hold 20 ps past the margin, setup only where it misses), then a
round that gives slow SRAM inputs their own buffer (none needed one). Only
new and resized cells move, and the changed nets are routed again.

ECO record (``scripts/eco_record.py`` and sign-off's frozen figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - Bound
   * - Cells added
     - 230 (66 hold buffers, 164 slew buffers)
     - 1,500
   * - Cells resized
     - 41
     -
   * - Cells moved (sign-off's count; 11 without a resize)
     - 18
     -
   * - Resized or moved
     - 59
     - 300
   * - Hold-buffer share of cell area
     - 1.78% (revision A 1.72%)
     - under 10%
   * - Worst setup slack
     - +0.487 ns (revision A +0.486 ns)
     - at least 0
   * - Worst hold slack
     - +0.017 ns over 60 ps
     - at least 0

Sign-off of revision B passes every check but one, with frozen ports,
logic, clock tree, pins and outline:

::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    FAIL  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 26 pins over; worst load_slew13656/A 1.78 ns (at most 0.8)

The 26 pins are on nets that the ECO itself buffered. Three further
attempts missed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pins over 0.8 ns (slow)
     - Resized or moved
     - Setup (ns)
   * - One round (kept)
     - 26
     - 59
     - +0.487
   * - Two rounds
     - 22
     - 313
     - +0.212
   * - Three rounds
     - not run to sign-off
     -
     - -0.19 (flow)
   * - Two rounds on OpenROAD's extraction over the router's
     - slews to 1.5 ns (flow)
     -
     - -0.27 (flow)

The miss stays in ``signoff/pending``. Run record 08 found the causes and
replaced this ECO: the router's extraction was optimistic, and the ECO's
buffers on nets across the SRAM stack sent the new nets round the die.
