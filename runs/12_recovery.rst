.. ============================================================================
.. 12_recovery.rst : power and area recovery trials of release 1.2
.. ============================================================================

===================================
Run 12: Power and Area Recovery 1.2
===================================

The trials start from the merged baseline (commit e962ad1, release 1.1's
flow settings), whose breakdown is the run record *Power and Cell Breakdown
of the 1.2 Baseline*. Each trial was judged at the tree or at global routing,
and the tile's trials were routed and measured by partial sign-off runs
(``--only power,slack,clocks,electrical``) in folders of their own. No trial
of the top routed clean, so no top figure below comes from sign-off except
the baseline's. Release 1.2 is not released (section 4).

1 Baseline
==========

The baseline's figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Baseline (e962ad1)
     - Target
   * - Power at TT, full load (top sign-off)
     - 363.05 mW
     - at most 331 mW
   * - Placed cells of the top's own logic
     - 111,274
     - at most 85,000
   * - Tile setup SS / hold FF (signoff-tile, PASS)
     - +31.2 / +16.7 ps
     - +15 / +10 ps
   * - Top setup SS / hold FF (top sign-off, FAIL)
     - +31.2 / +10.5 ps
     - +15 / +10 ps
   * - Flat setup SS / hold FF (own script)
     - +27.4 / +10.4 ps
     - +10 / +10 ps
   * - SLVT share of both levels (own script)
     - 10.7%
     - at most 10.8%
   * - Router violations at the top
     - 258 (65 shorts at sign-off)
     - 0

The baseline's top failed sign-off on routing, DRC, LVS and electrical. The
detailed router left 258 violations in the 12 um channel between the tile
rows, mostly at x 180 to 200 um and 260 to 280 um, y 200 to 220 um::

   [WARNING DRT-9910] 258 violations are left after 11 rounds; this layout does not close.
   [INFO DRT-9984] Why: more wires than tracks want through passages beside blocks (one at 186.1 206.8 um)

Release 1.1's top, from the same scripts on release 1.0's RTL, routed that
channel clean. The merged RTL's 17 record flops and their cones change the
placement enough to tip it. The baseline's final report then stopped on 125
extraction faults; the next make call took the stage as done, which
``flow/flow.mk`` now prevents by removing the failed report's log.

2 Tile
======

The tile's power is set by its netlist. On the routed baseline tile, with
its own parasitics and the sign-off's activity, every cell but the tree in
RVT reads 33.48 mW (-3.1%), every logic cell at its smallest RVT size
33.25 mW (-3.8%), and the tile without any wire 30.63 mW. The registers take
10.36 mW at a clock activity that the workload fixes, and their internal
power does not change with clock slew from 5 to 80 ps. Layout settings alone
therefore cannot give the tenth that the target needs. The trials are listed
in the following table (power is sign-off's where a run is named).

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 14 12

   * - Trial
     - Change
     - Power
     - Setup / hold
     - SLVT
   * - baseline
     - release 1.1 settings
     - 34.56 mW
     - +31.2 / +16.7
     - 10.5%
   * - T1
     - no repair kept from placement
     - 35.71 (estimate)
     - not routed
     - 12.6%
   * - T2
     - RVT tree buffers
     - 36.06 (estimate)
     - not routed
     - 12.5%
   * - T4
     - placement density 0.80
     - 35.62 (estimate)
     - not routed
     - 12.0%
   * - T7, T8
     - repair allowed to spend slack, with and without a power weight
     - 35.57, 35.11 (estimate)
     - not routed
     - 12.8%, 11.9%
   * - S1
     - synthesis with a power weight
     - 34.66 mW
     - +42.1 / +15.4
     - 10.0%
   * - T9f
     - tree leaves aimed at 60 ps slew (137 tree buffers for 368)
     - 33.82 mW
     - +24.8 / +14.1
     - 12.2%
   * - T12f
     - T9f, RVT port buffers, no Vt swap in setup repair
     - 33.88 mW
     - +33.4 / +12.0
     - 6.4%
   * - T13
     - T12f with a hold margin of 25 ps
     - 34.36 mW
     - +37.9 / +18.5
     - 6.2%
   * - tile_power
     - the RTL change of section 2.1, release 1.1 settings
     - 33.43 mW
     - +34.0 / +15.6
     - not counted

The flow's own power recovery stopped in global routing because two corners
were loaded (``STA-0103``), and a call of ``repair_timing -recover_power``
after the tree changed no cell. T12f's hold (+12.0 ps) leaves too little for
the flat check, whose tile hold reads 4 to 6 ps worse, and T13 spent its gain
on 5,311 hold buffers. None of the layout settings was kept.

2.1 Delay buffers
-----------------

The lane's operand delay lines were shift registers whose every stage loaded
every cycle. They are now circular buffers (``rtl/tmb_delay_buffer.sv``) with
one entry written a cycle behind its own enable and a registered tap for each
stage that is read (design review, finding P1). The tile bench, coverage and
mutants passed (tile_bench, one survivor in ``tmb_tile_ctrl`` that release
1.1 also had), the top bench passed on the RTL with 16,467 cycles
(top_bench), the four-state run of the top passed, and the routed tile was
equivalent to the RTL (tile_power). The six lines' registers fell from
2.42 mW to 1.13 mW and the clock gates from 1.50 to 0.70 mW, but the tree
grew from 368 to 547 buffers, so the tile reads 33.43 mW, 1.13 mW less a
copy. The change is in the main line; no whole sign-off of the tile or the
top was run with it.

3 Top
=====

Design repair at global routing added about 26,000 of the baseline's 28,054
slew buffers while it found only 7 slew and 1 capacitance violations::

   [INFO RSZ-9972] Found 23063 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 30197 buffers in 26232 nets.

These are the router's crosstalk buffers for wires over the hardened tiles,
which no limit of the design asks for. The final stage's hold repair met its
10 ps margin after 529 buffers and went on padding endpoints that met. The
trials are listed in the following table (cells of the top's own logic at
global routing; violations of the detailed router).

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 14 12

   * - Trial
     - Change
     - Cells
     - Setup / hold at GRT
     - Violations
   * - baseline
     - release 1.1 settings
     - 106,967
     - +32.2 / +10.0
     - 258
   * - t1_noise
     - crosstalk buffering off at global routing
     - 79,171
     - +31.0 / +10.2
     - 119
   * - t1 final
     - t1_noise, final hold repair only under the margin (11 buffers, not 4,339)
     - about 79,180
     - not extracted
     - 1,049
   * - t2_rc_hb
     - t1_noise, wire estimate on M4, HB3 and HB4 delay cells freed
     - 76,709
     - +15.1 / +10.0
     - not routed
   * - t3_hb
     - t1_noise, HB3 and HB4 freed
     - 74,358
     - +4.6 / +10.2
     - 899
   * - t1_seed
     - t1_noise, another router seed
     - 79,171
     - same
     - 287
   * - trA, trB (first)
     - hard placement blockage over the row channel
     - not placed
     -
     - stopped
   * - trA, trB
     - t1 settings, the row channel's M2 to M5 capacity cut by 30% and 60%
     - not counted
     -
     - 259, 226

The M4 wire estimate made timing-driven placement add more buffers, not
fewer. The hard blockage stopped detailed placement, because the north tiles'
root clock gates, their enable flops and the rows' tap cells stand in the
channel (``DPL-9532``). The cell content of the worst spot is the same in
every trial, and the violation count follows the router's seed, so the row
channel itself is short of tracks for the north tiles' pins with the merged
RTL. The crosstalk setting and the final stage's hold option are in the main
line (their options stand in ``tools/``); they cut the cells, but the top
still does not route.

4 Not Done or Open
==================

- No layout of the merged top routes clean, so the top has no signed-off
  figure for power or cells, and release 1.2 was not built from a clean
  checkout, not run with ``--release`` and not tagged. signoff/pending lists
  each miss with its figure.
- The power target needs about 32 mW. The delay buffers give about 9 mW over
  eight copies, the top's crosstalk buffers about 8.9 mW at most; the rest
  has no measured fix yet.
- Untried for the row channel: moving the north tiles' root gates and enable
  flops out of the channel so that a hard blockage can stand, crossing the
  south tiles on M7 instead of the channels, and a wider channel, which would
  change the outline.
- The tile's tree grew with the delay buffers (368 to 547 buffers, about
  0.7 mW); T9f's tree setting was not tried on the new RTL.
