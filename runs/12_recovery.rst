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
(``--only power,slack,clocks,electrical``) in folders of their own. The
top's figures come from sign-off for the baseline, for run s1 (section 3.1)
and for commit 0237ef9 (section 4), and elsewhere from the flow's logs.
Release 1.2 is not released (section 5).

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

2.2 Tile layout on the new RTL
------------------------------

With the delay buffers nearly every clock gate got a buffer of its own
between it and its 16 registers (429 of 443 gates, against 197 of 435 in
release 1.1), because an ICGx4 reaches about 48 ps at SS at those loads and
the tree aims at 37.5 ps. Those buffers are the whole growth of the tree.
The trials below start from commit b463e35 and were measured by partial
sign-off runs (``--only power,slack,clocks,electrical``) in folders of their
own.

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 16 12

   * - Trial
     - Change
     - Power
     - Setup / hold
     - SLVT
   * - tile_power
     - release 1.1 settings
     - 33.43 mW
     - +34.0 / +15.6
     - 13.0%
   * - E
     - no SLVT cells, tree leaves aimed at 60 ps (318 tree buffers)
     - 32.76 mW
     - +18.4 / +13.4
     - 0%
   * - P2
     - E, hold mended on the extracted wires in the final stage at 17 ps
     - 32.76 mW
     - +18.4 / +16.7
     - 0%
   * - S
     - P2 with a hold margin of 15 ps after the tree (kept)
     - 32.64 mW
     - +18.5 / +16.0
     - 0%

Smaller clock gates (ICGx2) brought the tree back to 525 buffers, larger
ones (ICGx5) cost more in the gates than they saved, and an 80 ps aim, a
negative setup margin and fewer cells in setup repair gained nothing. The
repair after the tree resizes 7,000 to 33,000 cells from run to run, which
moves the power by 0.3 to 0.5 mW. Synthesis in RVT alone gave 18% more
cells and missed the clock by 80 ps. Without SLVT cells the tile's LEF keeps
its outline, pins and routing obstructions but no longer carries the SLVT
implant obstructions. The register clock pins (7.87 mW, 4,990 registers
clocked every cycle) and the synthesized logic (16.4 mW) are set by the
netlist, so the remaining 0.7 mW a copy needs an RTL change, for example
write-once buffers for the short delay lines that are still shifted every
cycle.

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

3.1 Row channel
---------------

The route guides of t1_noise show the cause of the shorts at the corners
of tile 5. 652 nets cross the line x = 186.1 um, tile 5's west edge, inside
the channel between the rows, on M2 (282), M4 (221) and M6 (181), while
only 6 nets cross the south tile beneath on M7. Most of them join repair
buffers that stand in the channel, or registers of ``g_column[1]`` that the
placer pulled up the channel beside tile 5. The router's passage there is
the channel's height, so the count of its violations follows the cells
standing in the channel and the seed. The trials on the merged RTL with the
lane's delay buffers, all from the same netlists and started at the
floorplan, are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 46 42

   * - Trial
     - Change from t1 settings
     - Result
   * - r1
     - hard blockage over the channel with an 8 um window under each north
       tile's clock pin
     - global routing stopped (``GRT-0116``, 154% at 148.2, 212.0 um); 281
       cells, clock gates and tree buffers among them, crowded into the
       windows
   * - r2
     - as r1 with exact windows, and each column's staging registers held
       in the strip beneath it by an inclusive region
     - global routing stopped with 742,198 tracks of overflow, up to 2640%
       over tile 2; the strip could not hold the registers
   * - r3
     - exact windows, and the columns' and output gathering's registers
       held below the channel
     - stopped at placement: repair inserted 84,970 buffers in 30,174 nets
       at a worst slack of -1.7 ns
   * - rA
     - exact windows: the blockage leaves out only the north tiles' root
       gates and enable registers, and the taps under it are removed
     - detailed route 0 violations; the final stage's repair (27 hold
       buffers, 79 slew drivers resized, 470 nets routed again) closed
       clean
   * - rB
     - none (soft blockage, as t1), same netlists as rA
     - 185 violations at round 10 of the detailed route; stopped

Run s1 signed off rA at commit 8690ac8 (the tile with release 1.1's
settings, ``SIGNOFF PASS`` at 33.43 mW). The top reported ``SIGNOFF FAIL``
with these results::

   routing, drc          0 router violations, 0 DRC violations
   placement (taps)      12 cells lie on a well with no tap cell: load_slew38831 at (360.45, 211.14) ...
   lvs (wells)           8 n-wells reach no tap (fill every row): 106.083,211.3425 um ...
   slack (setup/func/SS) -0.13429 ns, u_ckpt_store.u_exp.s2_linear[3] to s3_sig[8]; 56 of 43847 endpoints miss
   electrical (slew)     44 pins over at SS; worst load_slew38773/A 0.4418 ns (at most 0.25)
   goals                 power_mw 351.78 (at most 331), hold 0.008168 ns at FF in shift mode (at least 0.01)
   placed_cells          79,879 (goal at most 85,000, passed)

The tap and well failures come from the windows, whose rows lost their taps
with the rest of the channel. The 44 slew failures are nets between the
west block and tile 4's bank column, which run about 180 um along the
blocked channel with no site for a repeater; upsizing their drivers to
BUFx24 moved the worst slew only from 455 to 424 ps in a trial timing run,
since the wire sets it. The setup miss is a 26-stage adder path inside the
checkpoint store's exponent unit, which setup repair at global routing had
met at +25 ps before its last step left it at -171 ps. The following trials
on the tile of section 2.2 tried to mend the taps and the slew.

.. list-table::
   :header-rows: 1
   :widths: 12 46 42

   * - Trial
     - Change from rA
     - Result
   * - l2
     - taps kept in the channel, and a stretch without hard blockage under
       the middle of every tile for repeaters (soft blockage over the
       channel)
     - 178 violations at round 11 of the detailed route, again at tile 5's
       corners; stopped
   * - l3
     - as l2 with the stretch under tile 4 alone
     - global routing stopped (``GRT-0116``, 141% at 185.8, 212.0 um)
   * - l4
     - taps kept, no stretch
     - 112 violations at round 10 of the detailed route; stopped
   * - l5
     - none (rA's scripts with the tile of section 2.2)
     - detailed route 0 violations
   * - l6
     - each north root gate and enable register abuts the tap nearest to
       the clock pin in its row, and only those 8 taps stay in the channel
     - see section 4

Regions that hold whole units in the strip are not used, since the strip is
too small for them.

3.2 Top clock tree
------------------

The top's tree took 5.58 mW in the baseline's sign-off, of which 4.45 mW
are the 478 buffers above the clock gates, which run at the full clock and
drive 2,268 ungated registers and the 1,084 gates' clock pins. A gate's
clock pin (2.19 fF) loads the tree about four times as much as a register's
(0.48 fF). On the baseline's placement with the current settings, trial o1
aimed the tree's leaves at 60 ps (as the tile's T9f did) and cut the tree
from 1,972 to 1,696 buffers at global routing. The top's standard cells
read 28.49 mW against 29.80 mW by an estimate at TT with the baseline's
activity, of which about 0.7 mW is settled and the rest is within the
spread of the hold buffers' power between trials. Two register clock pins
read over 55 ps at TT in the estimate (worst 60.8 ps against the 60 ps
limit), and the trial was not routed or signed off, so it is not in the
main line. A tree without BUFx12f, a 50 ps aim, and wider leaf clusters
each cost 3,900 to 5,200 more hold buffers or setup slack.

4 Sign-off of Commit 0237ef9
============================

Trial l6 is commit 0237ef9: the tile of section 2.2 and the row channel of
section 3.1. Both levels were signed off in the build of that commit with
``--record`` (``runs/signoff.csv``), and the own scripts ran on it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Baseline (e962ad1)
     - 0237ef9
     - Target
   * - Power at TT, full load (top sign-off)
     - 363.05 mW
     - 343.30 mW
     - at most 331 mW
   * - Tile power, one copy
     - 34.56 mW
     - 32.64 mW
     -
   * - Placed cells of the top's own logic
     - 111,274
     - 75,954
     - at most 85,000
   * - Tile setup SS / hold FF
     - +31.2 / +16.7 ps
     - +18.5 / +16.0 ps
     - +15 / +10 ps
   * - Top setup SS / hold FF
     - +31.2 / +10.5 ps
     - +4.95 / +9.16 ps
     - +15 / +10 ps
   * - Flat setup SS / hold FF (own script)
     - +27.4 / +10.4 ps
     - -3.6 / +9.1 ps
     - +10 / +10 ps
   * - SLVT share of both levels (own script)
     - 10.7%
     - 0.6%
     - at most 10.8%
   * - Router violations, DRC, LVS at the top
     - 258, 65 shorts
     - 0, passed
     - 0

The tile reported ``SIGNOFF PASS`` (27 checks). The top reported::

   SIGNOFF FAIL tmb_top (not signed off): 28 passed; failed: goals
   power_mw        343.3 (at most 331)
   setup_slack_ns  0.004952 (at least 0.015)
   hold_slack_ns   0.009155 (at least 0.01)
   placed_cells    75954 (at most 85000)

Every path meets its check, so the top misses only the margins that the
release asks for. Flat timing misses its floor on two input-port paths,
ckpt_tvalid to ``u_ckpt_store.u_stream.edge_data[119]`` (setup -3.6 ps at
SS) and rev_tvalid to ``g_column[3]`` edge data (hold +9.1 ps at FF). The
other own scripts passed: scan shift of 16 tile and 171 top chains, the
four-state runs, memory selects and BIST, idle 3.3% and two tiles 29.2% of
full load, chains of 445 to 457 flops, the lockup latches' timing and the
top's pin order. The top's tree was not changed,
and the final stage's hold and port repair were not rerun against the new
margins.

5 Not Done or Open
==================

- Release 1.2 is not released: the top's power (343.30 mW) and its setup
  and hold margins are over their goals, so no ``--release`` run can pass.
  No release build from a clean checkout, no views and no tag were made.
  signoff/pending lists each miss with its figure.
- The power target needs about 12 mW more. The register clock pins of the
  tile (7.9 mW at the full clock) and its synthesized logic are set by the
  netlist, so the next step is RTL, such as write-once buffers for the
  lane's short delay lines.
- The top's margins and the two flat-timing paths need a repair of the
  input-port paths with the new tile views, at the final stage.
- The top tree trial o1 (section 3.2) was not routed or signed off.
- ``flow/scripts/final_eco.tcl`` now runs at both levels, but its banner
  still names the top.
