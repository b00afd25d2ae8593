=====================================
18: Frozen sources and B1's patch
=====================================

The lock now holds the 21 RTL files, the reference model and the testbench
at release 1.1's text. Release 1.2 had put revision B1's trailer flags into
``rtl/lmd.sv``, ``rtl/lmd_extract.sv``, the model and the testbench under
the define ``LMD_CONFIG_FLAGS``. The locked copy was taken in and B1's
change moved into ``eco/b1.patch``, which ``make sources-b1`` applies to a
copy in the build folder. B1 is synthesized, simulated, proved and signed
off from that copy alone. The patch keeps the flags' generate block and
its names, with the flags always on, so that synthesis names every cell as
before.

The working checkout was rebuilt from synthesis to the three routed layouts
with eight threads (``make gds eco-b eco-b1`` in a build folder of its own)
and compared with release 1.2's release build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - File
     - Release 1.2
     - Frozen sources with the patch
   * - A's synthesized netlist
     - from ``rtl/`` without the define
     - byte for byte equal
   * - B1's synthesized netlist
     - from ``rtl/`` with the define
     - byte for byte equal, from ``build/src_b1``
   * - A's, B's and B1's routed DEFs
     - release build
     - byte for byte equal

The lock check passed (27 locked files), and the lock, design and bench
checks passed on A and on B1 (15 of 15 bench runs each, ``row_cycles``
129). The constraints gained revision C's branch in the same session, and
A's and B's layouts rebuilt with it are again byte for byte release 1.2's
(run record 21 repeats the comparison from a clean checkout).
