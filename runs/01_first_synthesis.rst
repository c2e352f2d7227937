.. ============================================================================
.. 01_first_synthesis.rst : first synthesis count and the derived outline
.. ============================================================================

=====================================
Run 01: First Synthesis of Both Levels
=====================================

1 Result
========

The first synthesis of the complete RTL, at 1.111 ns against the slow
libraries (LVT and RVT), counted the one-lane tile at 58,768 cells and 7,124
flops (commit 43bef94). The plan expected 26,000 cells a tile, and the
operator count suggested about 43,000. The operators are 85% of the tile: a
full FP32 multiplier is about 1,850 cells, an adder 1,050, an exponential
3,800 and the reciprocal 3,300. A one-lane tile is therefore off the planned
size, and the plan was corrected to the count, as its own sizing rule says.
Two lanes would double the tile, so LANES stays at 1.

The counts of both levels are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Area (um2)
     - Ceiling
   * - tmb_tile
     - 58,768
     - 7,124
     - 7,962
     - 78,000
   * - tmb_top (tiles as boxes)
     - 59,935
     - 22,132
     - 27,577 with the SRAMs
     - 51,000

2 Decisions
===========

The tile outline follows from its area after the scan swap (8,542 um2) at
58% utilization. A core of 92.448 x 157.68 um gives 58.1% at the floorplan
and makes the top about 3:2. The scan chain counts are the flop counts
divided by 455 and rounded up: 16 for the tile and, after the top's rework
(run 02), 42 for the top.

The top's own logic was 17% over its size ceiling. Run 02 records how it was
brought under it.

3 Not checked
=============

The counts rest on the synthesis estimate of wires and buffers. Placement
(run 03) is the first measured timing.
