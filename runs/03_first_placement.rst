.. ============================================================================
.. 03_first_placement.rst : first placement and clock tree of both levels
.. ============================================================================

======================================
Run 03: First Placement of Both Levels
======================================

1 Result
========

Both levels were placed at 1.111 ns with scan flops, clock gates, 5% OCV and
30 ps setup uncertainty, from the RTL at commit 832f2ca. Figures are for the
slow corner, with scan_en and test_mode held at 0 at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - tmb_tile
     - placed
     - +19.9
     - 0
     - -1.1
   * - tmb_tile
     - clock tree and repair
     - +20.2
     - 0
     - +10.0
   * - tmb_top
     - placed
     - -103.3
     - -571.5
     - -6.1
   * - tmb_top
     - clock tree and repair
     - +0.1
     - 0
     - +10.0

The tile meets its period with 20 ps to spare. Its closest paths are inside
the gradient's exponential (stage 2 to 3), the reciprocal and the first
multiplier stages.

2 Cause of the top's miss
=========================

Every failing path at the top runs from the BIST controller in the west block
to the bank multiplexers of the far columns, about 500 um in one cycle
(``bist_fail`` -103 ps, the broadcast address -76 ps, the write data bit
-20 ps). The clock tree builder hid the miss by spreading clock arrival over
about 400 ps, which is not a fix.

Four layout changes had already reduced the top's misses and congestion. The
fwd, rev and grad handshake pins were moved to the middle of the south edge,
which took TNS from -19.5 ns to -4.3 ns. The row channel was opened to 12 um
and kept clear of global placement. The top's M5 and M6 straps stop 0.5 um
short of each tile, and the checkpoint SRAMs stand 1.2 um apart.

3 Fix that follows
==================

The BIST broadcast and the fail flags get a register stage for each column,
so that no BIST path crosses more than one column pitch in a cycle.

4 Not checked
=============

Multi-corner hold after routing, the top's static drop and the port-register
skew rule were not checked at this stage.
