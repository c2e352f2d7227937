.. ============================================================================
.. 07_clean_signoff.rst : both levels rebuilt and signed off from clean
.. ============================================================================

==========================================
Run 07: Clean Sign-off at the Frozen Outline
==========================================

Run make-signoff-1 is ``make signoff SIGNOFF_FLAGS=--record`` at commit
24c23d1, started with ``build/`` linked to a new, empty cache folder, so that
synthesis, both layouts, both views and every sign-off run were made from the
committed files alone. Both levels gave ``SIGNOFF PASS`` and every own script
passed:

.. code-block:: text

   01:25:56 SIGNOFF PASS tmb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   02:33:47 SIGNOFF PASS tmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   02:57:33 make[1]: Leaving directory '/work/main'
   rc=0 seconds=6329

The tile's sign-off run is signoff-tile-5 and the top's is signoff-top-6.
Their figures are in ``runs/signoff.csv``. The limits were those with the
die-area goals at the frozen outline (14,600 um2 and 208,000 um2) and cells at
twice each level's synthesized count. Both goals passed, at 14,577 um2 and
207,914 um2, with ``bench_cycles`` at 16,467.

1 Changes since signoff-top-5
=============================

Each change is given with the figures before and after it. The figures of
the first two rows come from the router's own extraction, read by
``scripts/worst_paths.tcl``, and the others from sign-off.

.. list-table:: Margin changes, functional mode
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - Figure
     - Before
     - After
   * - Tile hold repair margin 10 to 20 ps (5856409)
     - tile hold at FF
     - +5.4 ps
     - +14.5 ps
   * - same
     - tile setup at SS
     - +28.1 ps
     - +22.4 ps
   * - Top hold repair margin 10 to 15 ps (not kept)
     - top hold at FF
     - +5.1 ps
     - -14.4 ps
   * - Top hold repair on the extracted routed top (211b8b9)
     - top hold at FF, sign-off
     - +4.2 ps
     - +11.9 ps
   * - same
     - top setup at SS, sign-off
     - +13.0 ps
     - +23.9 ps
   * - Both, in this run
     - tile hold at FF, sign-off
     - +3.3 ps
     - +16.7 ps

The tile's worst hold paths ran from ``scan_in`` to the first SI of a chain.
Hold repair works on placement's parasitics, and routed hold read 5 to 7 ps
below its margin, so the tile now keeps 20 ps in hand. Setup at SS moved from
+38.9 to +31.2 ps in sign-off.

At the top a margin of 15 ps was tried first and dropped. It added 10,179
hold buffers after the tree in place of 6,883, the setup repair after global
routing then started at -791 ps and took out 5,594 buffers, and the stream
inputs' hold fell to -14.4 ps at FF and -25.6 ps at SS. The top's final
stage (``flow/scripts/final_eco.tcl``) instead repairs hold on the extracted
wires of the routed database, to ``ECO_HOLD_MARGIN`` = 10 ps where setup
keeps ``ECO_HOLD_SETUP_KEEP`` = 10 ps, and routes the changed nets again:

.. code-block:: text

   final_eco: 67 endpoints under 10 ps of hold
   [INFO RSZ-0032] Inserted 4129 hold buffers.
   final_eco: 7840 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Setup at SS rose as well, from +13.0 to +23.9 ps. The tile's new views and
the top's final-stage hold repair came into this layout together, and which
of the two moved the stream input paths was not isolated. The handshake fanout (``fwd_tvalid`` and
``rev_tvalid`` to the column slices) is still the top's worst setup class,
but at +23.8 ps it is no longer within 5 ps of zero, and it was left as it is.

2 Repeatable Builds
===================

Each level's stage stamp now counts only its own netlist, constraints,
settings and scripts (the top's also the tile's views and GDS), and
``scripts/gds_dates.py`` writes one fixed date (2000-01-01) into every BGNLIB
and BGNSTR record of the final GDS. The script fails on a GDS cut short (seen
on a copy cut to 1,000 bytes).

The tile was built twice from its floorplan at the content of commit
5856409, by removing its netlist copy and running ``make tile-final
tile-views`` again with 8 threads. The sha256 sums of ``6_final.gds``,
``6_final.def``, ``6_final.v`` and the four views were equal. This run's tile,
synthesized again in an empty folder, gave the same sums a third time. The
top built in the old cache folder at the content of 211b8b9 and the top of
this run also gave equal sums for its GDS, DEF and netlist:

.. code-block:: text

   eb6b5d2e857100a5f8e572e590cb31f72b8738d970845399a1ee33e05509b824  tmb_tile 6_final.gds
   39adb5951873ed7e9be135a64d89c0f0d8e7ddfdbdc387b52eceb9f247b0cc9e  tmb_top 6_final.gds

3 Stage Times
=============

The times below are read from the time-stamped log of the run, on 15 cores
with 8 threads for layout and sign-off and 4 for synthesis.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Start
     - Time
   * - Tile synthesis
     - 01:12:04
     - 25 s
   * - Tile floorplan, placement, tree, routing, GDS
     - 01:12:29
     - 1 min 54 s
   * - Tile views, three corners
     - 01:14:23
     - 10 s
   * - signoff-tile-5
     - 01:14:33
     - 11 min 23 s
   * - Top synthesis
     - 01:26:03
     - 24 s
   * - Top floorplan, placement, tree, routing
     - 01:26:27
     - 3 min 32 s
   * - Top final stage and merged GDS
     - 01:29:59
     - 1 min 17 s
   * - signoff-top-6 (drc last, 62 min 30 s)
     - 01:31:16
     - 62 min 31 s
   * - Own scripts (``make -k own-checks``)
     - 02:33:58
     - 23 min 35 s
   * - Whole run
     - 01:12:04
     - 105 min 29 s

4 Figures
=========

The main figures of the full runs before and after are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - signoff-tile-4, signoff-top-5
     - signoff-tile-5, signoff-top-6
     - Limit
   * - Tile setup at SS, hold
     - +38.9 ps, +3.3 ps
     - +31.2 ps, +16.7 ps
     - 0
   * - Top setup at SS, hold
     - +13.0 ps, +4.2 ps
     - +23.9 ps, +11.9 ps
     - 0
   * - Top drop, VDD and VSS
     - 1.42%, 1.56%
     - 1.43%, 1.58%
     - 1.8%
   * - Tile drop, VDD and VSS
     - 0.19%, 0.19%
     - 0.19%, 0.20%
     - 0.6%
   * - Power at TT, tile and top
     - 34.3 mW, 358.9 mW
     - 34.6 mW, 362.3 mW
     - none
   * - Cell area, tile and top's own
     - 8,488 um2, 15,140 um2
     - 8,633 um2, 15,700 um2
     - none
   * - Mutants, tile
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 26, 14
   * - Mutants, top
     - 27 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 26, 14
   * - Flat timing at SS, setup and hold
     - +7.2 ps, +18.5 ps
     - +19.2 ps, +20.0 ps
     - 0
   * - Flat hold at FF
     - +4.2 ps
     - +11.9 ps
     - 0
   * - Idle and two-tile power
     - 3.4%, 29.5%
     - 3.6%, 29.6%
     - 15%, 35%
   * - SLVT share of all cells
     - 10.5%
     - 10.8%
     - 28%

The verdict lines of the own scripts were these:

.. code-block:: text

   scan shift tmb_tile: PASS, 16 of 16 chains return the pattern at the traced length
   scan shift tmb_top: PASS, 171 of 171 chains return the pattern at the traced length
   four-state tmb_top RTL: PASS, 0 unknown control outputs in 397 core and 44 APB cycles
   four-state tmb_top netlist: PASS, 0 unknown control outputs in 397 core and 44 APB cycles
   memory selects and BIST: PASS, 2 of 2 runs pass on both final netlists (bist, enables)
   flat timing SS: PASS, setup WNS 19.2 ps (TNS 0.0), hold WNS 20.0 ps (TNS 0.0), 0 unannotated drivers
   flat timing FF: PASS, setup WNS 266.0 ps (TNS 0.0), hold WNS 11.9 ps (TNS 0.0), 0 unannotated drivers
   SLVT share: PASS, tmb_tile 10.5%, tmb_top 12.1%, together 10.8% of cells (limit 28%)
   idle and partial power: PASS, idle 3.6% (limit 15%) and two tiles 29.6% (limit 35%) of full load
   scan chains: PASS, 16 tile chains and 43 top chains, 445 to 446 flops, spread 0.2% of the longest
   layout report tmb_top SS: DONE, utilization 22.3%, core_clk insertion 422 to 685 ps, skew 262 ps

The top's mutant survivors are the seven of signoff-top-5 less the BIST
address bit, which the March C- order check now catches. The tile's survivor
is ``accum_stop`` stuck at 0. Each has a unit bench that fails on it or a
proof (Verification, Coverage and Mutants). The unit benches and the proof are
outside the sign-off command's count.

5 Worst Paths
=============

``runs/07_worst_paths.txt`` lists the ten worst setup and hold paths of each
level, mode and corner, written by ``make own-worst-paths`` from this run's
layouts and parasitics. The classes and their causes are these:

- Top setup at every corner: ``fwd_tvalid`` and ``rev_tvalid`` to the column
  slices' ``edge_data`` registers (+23.8 ps at SS). Each valid selects
  between the held word and tdata for 192 or 256 bits across the die, so the
  path is a buffer tree from a south-edge pin to all four columns.
- Top hold: scan paths from a register's QN to the next SI in the checkpoint
  store's exp stage and the column staging (+11.9 ps at FF, +20.0 ps at SS),
  where the chain joins neighbours with a short wire and the final stage's
  repair stopped at its 10 ps margin.
- Tile setup at SS: the exp's stage-3 significand, the sw accumulator's
  adder and the multipliers after the reciprocal (+30.4 to +32.8 ps), each a
  full FP32 stage in one cycle.
- Tile hold: ``scan_in`` to the chain's first SI and ``in_param`` to its
  input register (+16.6 to +17.7 ps at FF). These are port paths, whose
  budget is measured from the mean clock arrival.
- Shift mode: setup has over 2.9 ns at every corner, and hold is the same
  scan paths as in functional mode.

The script's figures lie within 0.1 ps of sign-off's worst setup and hold at
the top and within 1 ps at the tile.

6 CI
====

``.ci/run`` on a clean clone of commit 24c23d1, with an empty ``HOME`` and
the thread counts of ``make ci`` (8 for the top's bench, coverage and
mutants, 7 for the tile branch beside it), took 697 s, under the 20 minutes
that the specification aims at. The top's mutant check was the longest part
(692 s).

7 Repeat at the Last Commit
===========================

Run make-signoff-2 repeated ``make signoff SIGNOFF_FLAGS=--record`` at commit
8d30be8, the last commit before this record's update, again from a new,
empty cache folder. It took 117 minutes (top sign-off 72 minutes, own
scripts 25). Both levels gave ``SIGNOFF PASS`` (signoff-tile-6 and
signoff-top-7), every own script passed with the same verdict lines, and
``runs/signoff.csv`` was written with the same figures. The tile's GDS and the
top's GDS, DEF and netlist had the sha256 sums of section 2, a fourth build
of the tile and a third of the top.

.. code-block:: text

   03:23:45 SIGNOFF PASS tmb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   04:41:41 SIGNOFF PASS tmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   rc=0 seconds=7035

8 Not Checked
=============

- The SRAM views are typical only, so SRAM paths and power are estimates.
- The proof of the exp shift mutant and the unit benches run outside the
  sign-off command, which does not count them.
