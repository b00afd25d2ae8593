==========================
01: first synthesis, LANES
==========================

The first synthesis of the whole RTL, at the slow corner with a 0.18 ns
margin on every register for the scan mux, gave 25,604 logic cells (without
buffers and tie cells), 4,888 flops and 468,574 um2 of standard cells. Its
own layout estimate met 7.407 ns with 0.19 ns to spare.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Logic cells
   * - Stream receive
     - 1,200
     - 1,009
   * - Configuration
     - 900
     - 785
   * - Row setup with reciprocal and multiplier
     - 3,500
     - 3,325
   * - Line buffer
     - 1,500
     - 1,054
   * - Fetch engine and four lanes
     - 10,000
     - 8,158
   * - Ridge filter
     - 9,900
     - 6,393
   * - Threshold
     - 2,000
     - 1,947
   * - Extraction
     - 2,000
     - 1,893
   * - Output FIFO
     - 800
     - 968
   * - Top (reset synchronizers)
     -
     - 72
   * - Total
     - 31,800
     - 25,604

Four lanes give the count nearest 32,000, since three would remove about
2,000 lane and 1,600 filter cells and land near 22,000. ``LANES`` stays 4,
and the planned size is corrected to about 25,600 logic cells. The lanes and
the filter came out smaller than planned because the two multiplier stages of
a lane map to about 1,000 cells and the filter's box sums share one running
sum. Nothing was padded or cut.

The outline follows from this count: 548,584 um2 of cells with scan flops and
1,248,004 um2 of macros over 52% give a die of 2,330.40 x 1,553.58 um with a
20 um core margin.
