============================
09: release 1.0 sign-off run
============================

The release run is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
from a clean checkout of commit e43e901, on 15 cores. It synthesized the
RTL, built revision A to GDS, ran revision B's ECO on it, built the hand-off
views of both revisions, ran both sign-off configurations with ``--record``
and then every project check. It took 24 minutes 47 seconds and ended with
exit 0. Both routed DEFs are identical, byte for byte, to those of the
working builds that the records 08 and 07 describe, and the recorded
figures are committed in ``runs/signoff.csv``.

Verdicts
========

::

    SIGNOFF PASS lmd: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN lmd_b (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record
            fail slew/func/slow_1p08V_125C: 24 pins over; worst load_slew11996/A 1.137 ns (at most 0.8)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst load_slew12567/A 0.8835 ns (at most 0.8)

The record check is not applicable in a run that writes the record. The
project checks all passed:

::

    SCAN PASS                      (revision A, 8 chains)
    SCAN PASS                      (revision B, 8 chains, revision A's order)
    XCHECK PASS                    (RTL, revision A's netlist, revision B's netlist)
    slew_nets: PASS                (largest capacitance difference 2.6%)
    HOLD SHARE PASS                (revision A, revision B)
    ECO RECORD PASS
    CLOCK SKEW PASS                (revision A, revision B)
    Verdict: EQUIVALENT (exit 0)   (revision B's netlist against revision A's)

ECO record
==========

From ``scripts/eco_record.py`` in the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - Bound
   * - Cells added
     - 309 (170 hold buffers, 133 slew buffers, 6 wire)
     - 1,500
   * - Cells removed
     - 0
     -
   * - Cells resized
     - 168
     -
   * - Cells moved
     - 92 (53 of them also resized)
     -
   * - Resized plus moved
     - 260
     - 300
   * - Hold-buffer share of cell area
     - 1.89% (revision A 1.72%)
     - under 10%
   * - Macros moved, turned or changed
     - 0 of 14
     - 0
   * - Pins changed
     - 0 of 123
     - 0

Worst slack from each revision's sign-off report, where each revision's hold slack is against its own hold margin:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup A (ns)
     - Setup B (ns)
     - Hold A (ns)
     - Hold B (ns)
   * - func
     - slow_1p08V_125C
     - +0.486
     - +0.487
     - +0.171
     - +0.207
   * - func
     - typ_1p20V_25C
     - +1.274
     - +1.272
     - +0.086
     - +0.106
   * - func
     - fast_1p32V_m40C
     - +1.662
     - +1.661
     - +0.037
     - +0.043
   * - shift
     - slow_1p08V_125C
     - +21.102
     - +21.103
     - +0.171
     - +0.207
   * - shift
     - typ_1p20V_25C
     - +22.175
     - +22.159
     - +0.086
     - +0.106
   * - shift
     - fast_1p32V_m40C
     - +22.761
     - +22.752
     - +0.037
     - +0.043

Clock arrival, revision B, slow corner
======================================

From ``make clock-skew`` in the release run (ns):

::

    slow  group or SRAM clock pin                                     pins     min    mean     max    skew
          line-buffer capture registers                                256   1.697   1.810   1.985   0.288
          lane registers                                               364   1.745   1.775   1.793   0.048
          port registers                                               246   1.685   1.792   1.899   0.214
          other flops                                                 4024   1.667   1.758   2.022   0.355
          SRAM clock pins                                               24   1.700   1.772   1.845   0.145
