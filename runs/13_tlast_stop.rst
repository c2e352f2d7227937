.. ============================================================================
.. 13_tlast_stop.rst : the TLAST stop, the final stage's buffer and the layout
.. ============================================================================

=====================================================
Run 13: TLAST Stop, Final-Stage Buffers and Layout
=====================================================

Two faults were mended in release 1.2: the engine still used the offending
beat and beats accepted after a TLAST error, and the final stage's slew
repair took an SLVT buffer that the tile never loads. Both levels were laid
out again and signed off. The layout runs used 4 threads (the count is part
of each level's stamp); every figure below names the run or commit that made
it. Release 1.2 stays unreleased (section 6).

1 TLAST Stop
============

In ``tmb_sequencer`` the token issue (``rc_issue``, ``gr_issue``) and the slot
start (``start_slot``) did not look at ``tlast_error``. A beat in a column
slice's edge register counts as present in the decision after the edge that
took it, and the inputs close only through the registered accept and the
slices' registered ready, so the offending beat and the beats taken up to
three edges later were still issued. Commit d0cc17a gates the three signals
with the error flag. What is already in the tiles still drains, and the
edges of Interface of the Engine, section 3.6, do not change.

The unit bench ``tmb_tlast_stop_tb`` (Verification, section 7) was run on
the sequencer of commit 777f799 and on that of d0cc17a, each run in the
four-state simulator from the same file list but for the sequencer.

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Case (offending beat)
     - Edge E
     - Before the mend (777f799)
     - After the mend (d0cc17a)
   * - rev beat 1,004 of pass 0, tlast
     - 3,399
     - FAIL: grad beats 1,004 and 1,005 of pass 0 need rev beat 1,005
     - PASS, 1,009 checks; last token beat 1,003
   * - fwd beat 1,100 of pass 0, tlast
     - 3,335
     - FAIL: grad beats 972 and 973 need rev beat 973, taken at E + 1
     - PASS, 977 checks; last token beat 971
   * - ckpt beat 525 of pass 1, tlast
     - 3,961
     - FAIL: grad beats 1,284 and 1,285 need rev beat 1,285, taken after E
     - PASS, 1,289 checks; last token beat 1,283

The fwd case first ran on beat 1,101 (half 1 of a token), where the engine
happened to take no rev beat after E, and the bench passed on the old
sequencer too. Beats 1,100, 1,102, 1,150 and 1,200 each failed on the old
sequencer and passed on the new one, so the bench uses beat 1,100. The ckpt
case first ran on beat 527 of pass 1 without tlast, which passed on both;
beats 524 to 526 of pass 1 with tlast failed on the old one, and the bench
uses beat 525. No ckpt case makes a slot start from the offending beat's
region and then sends a grad beat, because such a slot also needs forward
beats that arrive only after tready has fallen; that part of the mend is
covered by reasoning alone.

The same bench fails in each of its three cases, with two grad beats each,
on the RTL of release 1.0 (``rtl/`` at tag ``v1.1``) and of release 1.1
(that RTL with ``eco/eco1_rtl.patch`` applied, as ``make eco1-src`` does at
that tag), run from copies outside the repository.

The locked top bench passed all 12 of its runs on the mended RTL in the
four-state simulator (``make sim-top`` at d0cc17a), ``test=tlast_error``
among them.

2 Final-Stage Buffers
=====================

The final stage's slew repair swapped every buffer that drives a net over
the slew limit to ``BUFx6f_ASAP7_75t_SL``. A session that reads the tile's
routed database finds ``BUFx6f_ASAP7_75t_R`` and ``_L`` and no ``_SL``
master, and the tile holds no SLVT instance, so the first tile build with
such a net would have called ``swapMaster`` with no master. Commit 777f799
keeps the driver's threshold class and stops with an error when the master
is not loaded. The first top layout after it (69a8431) showed that a fixed
``BUFx6f`` also made 20 ``BUFx24`` and 6 ``BUFx12f`` drivers weaker, so
commit 26b9998 takes the strongest loaded buffer of the class, from
``BUFx24`` down, and leaves a driver that already is one. No tile build of
this run had a net over the slew limit (0 drivers at every tile final
stage), so the tile's side of the change was not exercised by a layout.

3 Tile
======

The tile's RTL did not change. Its layout was redone whenever the final
stage's or the scan stitching's script changed, since both are part of its
stamp. Every such build from 777f799 on gave the same GDS (sha256
f48ced0c..., 61,467 cells, the figures of commit 0237ef9), in four build
folders: its final stage found no net over the slew limit and no path under
its setup target of 0 ps, and its scan chains have no synchronizer. The tile
reported ``SIGNOFF PASS`` at d0cc17a (32.641 mW, setup +18.5 ps at SS, hold
+16.0 ps at FF, static IR drop 0.223% or 1.56 mV at
``clkbuf_leaf_1_core_clk``), at b8d5efb, and in the sign-off of section 5.

4 Top Layout
============

4.1 Global routing of the new netlist
-------------------------------------

The top's netlist of d0cc17a has 47,880 cells against 47,812 at 0237ef9.
With the flow of 0237ef9 its global routing stopped (``GRT-0116``) with
23,180 tracks over on 18,925 gcell edges, 6,007 of them short of tracks,
all horizontal in the channel between the tile rows from x = 70 to 280 um.
The same flow on the netlist of defcb8e (the code of 0237ef9), rebuilt here,
passed global routing after 26 extra iterations, down from 11,733 tracks
over at iteration 25, so the channel had closed by a thin margin before.

Of the 674 nets in the gcells of the channel's worst stretch (x = 240 to
278 um, under tile 5's east end), 443 only passed through, with pins on both
sides of the stretch and none on tile 5. The placer had put 1,443 column
registers in the logic channel between tiles 5 and 6: the north tiles'
parameter sets of columns 0, 1 and 3 and the staging of columns 2 and 3. In
the netlist of defcb8e those of columns 0 and 1 lay between tiles 4 and 5.
The trials, each from the floorplan or from the tree's database of the
failed run, are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Trial
     - Change from d0cc17a's flow
     - Result
   * - g1
     - global-routing reduction 10% on every layer, and 1 - 0.75 / 0.9 in
       the regions outside the channel
     - capacity lower everywhere (M2 1,836,701 tracks against 1,918,437):
       a region's reduction on top of a layer's rounds each gcell edge
       down twice
   * - g2
     - no layer reduction; 25% in regions outside the channel, 10% inside
     - channel capacity 27 to 31 tracks an edge (22 to 24 before); stopped
       with 129 edges short, the worst at the channel's edges
   * - g3
     - g2 and timing-driven placement off
     - stopped, 75 edges short; the registers stayed between tiles 5 and 6
   * - g4
     - channel at 0%, timing-driven placement on
     - stopped, 377 edges short, 147% at tile 1's north-east corner
   * - g5
     - g4 and timing-driven placement off
     - global routing passed; detailed routing at 429 violations after 7
       iterations, stopped
   * - s1
     - every column's registers held to a full-height stripe of the die
     - placement stopped (``GPL-0301``, 323% in the rest of the die): a
       region keeps all other cells out
   * - f1
     - g4, and each north tile's staging and parameter registers held to
       the logic channel west of its column, 24 um round the channel
     - global routing passed (tightest gcell 118%), detailed routing 0
       violations; the final stage found 94 drivers and 178 pins over the
       slew limit, all north-west: the region of column 0 had pushed the
       checkpoint store's logic across tile 4
   * - f1b
     - f1 without g4
     - routed, 0 violations; 414 pins over the slew limit
   * - f2
     - f1 with column 0's region south of the channel alone
     - stopped (``GRT-0232`` after the repair), 154% in the logic channel
       beside the checkpoint SRAMs
   * - f3
     - f1 without a region for column 0 (commit db8c005)
     - routed, 0 violations; the final stage found 1 slew driver and 3
       hold endpoints; a sign-off run of slack and electrical failed on 3
       scan hops into column 0's north staging registers (setup -148.9 ps
       worst at SS)
   * - f4
     - f3 with column 0's region in the logic channel west of column 1,
       24 to 72 um south of the channel
     - routed, 0 violations; the final stage found 22 slew drivers and
       took out 479 hold buffers, and its routing stayed at 8 violations
       after 30 iterations; stopped

Commit 69a8431 holds f1, db8c005 holds f3. A build of db8c005 and a trial
build whose script differed from it in comments alone gave the same routed
DEF (sha256 78ff4bd8...).

4.2 Scan hops padded for hold
-----------------------------

The three failing scan hops of f3 run from registers in the strip, such as
``g_column[0].u_column.ctl_channel[0]`` at (122.1, 40.0) um, to column 0's
north staging registers beside the checkpoint SRAMs, such as
``staging[1][2][52]`` at (55.0, 230.0) um. Each held 20 to 24 hold buffers
while its hold in the final stage's own timing was +332 to +362 ps at FF.
The final stage had searched the paths under its setup target with
``scan_en`` held at 0, which hides scan data pins, and took out at most one
hold buffer a path. Commit b8d5efb searches scan data pins too and takes out
as many of a path's hold buffers as its hold pays for. Its sign-off passed
slack (42 of 42) and every other check run before it was stopped, but
crossings: ``u_core_reset.first_stage`` fed the lockup latch
``scan_lockup_2_2`` beside its second stage, because the stitching kept only
a chain's end clear of a synchronizer's first stage, not the end of a clock's
run inside a chain. Commit 65c54d7 keeps every clock run's end clear.

4.3 Port paths of the checkpoint stream
---------------------------------------

The sign-off of 65c54d7 passed every check but slack and goals: setup
-4.2 ps at SS on ckpt_tvalid to ``u_ckpt_store.u_stream.edge_data[124]``,
through four hold buffers before the register. The final stage's own timing
found a single endpoint under its setup target of 25 ps (a trial build that
logged the count), so the stage sees that port path at 25 ps or more, at
least 29 ps better than sign-off. By the helper's code, each session takes
the port budget from the register clock pin nearest the mean arrival, and
the final stage chooses it over both corners while sign-off chooses it at
SS alone; the two pins' arrivals were not compared. Commit 5591e04 raises the
top's target to 60 ps: the stage took out 45 hold buffers, 31 of them before
the checkpoint stream's input buffer, detailed routing ended with 0 violations,
and a sign-off run of slack and electrical passed with setup +26.6 ps and
hold +8.9 ps.

A probe session opened with ``load_design`` and its own extraction had
shown that path at +176.8 ps, with clock buffers at half their sign-off
delay, and commit 706e45d made the final stage read its SPEF back for each
corner. The build of 706e45d gave the same routed DEF as 65c54d7
(sha256 057fab32...), so the final stage's session had had the parasitics
at both corners already, and commits 0642112 and cdc983f took the change
and its note out again.

5 Sign-off of Commit 5591e04
============================

Both levels were signed off with ``--record`` in the build of commit
5591e04 (worktree build folder, 4 layout threads; the tile's run began while
only the top's final-stage setting differed, which is no input of the tile).
The project's own scripts ran on that build, the scan chain check again after
commit 2ed0bcd (section 5.1).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 0237ef9
     - 5591e04
     - Target
   * - Power at TT, full load (top sign-off)
     - 343.30 mW
     - 343.43 mW
     - at most 331 mW
   * - Tile power, one copy
     - 32.64 mW
     - 32.64 mW
     -
   * - Placed cells of the top's own logic
     - 75,954
     - 80,555
     - at most 85,000
   * - Tile setup SS / hold FF
     - +18.5 / +16.0 ps
     - +18.5 / +16.0 ps
     - +15 / +10 ps
   * - Top setup SS / hold FF
     - +4.95 / +9.16 ps
     - +26.6 / +8.9 ps
     - +15 / +10 ps
   * - Flat setup SS / hold FF (own script)
     - -3.6 / +9.1 ps
     - +10.5 / +8.8 ps
     - +10 / +10 ps
   * - SLVT share of both levels (own script)
     - 0.6%
     - 1.0% (top 7.0%)
     - at most 10.8%
   * - Static IR drop, tile / top
     - not recorded
     - 0.22% / 1.49%
     - 0.6% / 1.8%

A first top run of this build began before the tile's run had written its
report, so its ``levels`` check found no tile run for the GDS and its power
(82.31 mW) and its IR drop (0.90%) left out the tiles; its slack, cell
counts and checks equal those of the second run, which began after the
tile's. Both runs read the pending list as it stood before the commit of
this record, which still held a row for the setup goal, so goals also
failed on that row; that commit takes the row out. The tile reported
``SIGNOFF PASS`` (27 checks). The second top run reported::

   SIGNOFF FAIL tmb_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record
   16467 (at most 17000)
   2.0791e+05 (at most 2.08e+05)
   343.43 (at most 331)
   80555 (at most 85000)
   0.026563 (at least 0.015)
   0.008875 (at least 0.01)
   nothing fails under the pending row tmb_top:goals:setup_slack_ns: remove the row

The own scripts passed on this build but flat timing at FF: scan shift of
16 tile and 171 top chains, the four-state runs of RTL and netlist, memory
selects and BIST, flat timing at SS (setup +10.5 ps on ckpt_tvalid to
``u_ckpt_store.u_stream.edge_data[67]``, hold +25.9 ps), SLVT 1.0%, idle
3.3% and two tiles 29.2% of full load, lockup timing of the 3 lockup
latches, the top's pin order, and the chain check after its fix. Flat timing
at FF reads hold +8.8 ps from ``u_tile4/g_lane[0].u_lane.u_recompute.
bank_wdata[8]`` to ``u_bank4_0`` (``wd_in[8]``), under its 10 ps floor.

5.1 Scan chain check
--------------------

The chain check first failed on this build: its trace stopped at
``rebuffer33874``, a ``CKINVDCx20`` that repair had put on chain 3, after
214 flops, and it found 229 flops on no chain, while the shift simulation
returned the pattern on all 171 chains. The trace passed buffers, inverters,
lockup latches and hold buffers by their names' prefixes, and a clock
inverter's did not match. Commit 2ed0bcd adds it, and the check then passed
with 43 top chains of 445 to 457 flops.

6 Not Done or Open
==================

- Release 1.2 is not released: the top's power (343.43 mW) and its hold
  margin (+8.9 ps) miss their goals, so no ``--release`` run can pass. No
  release build from a clean checkout, no views and no tag were made.
- Flat hold at FF misses its floor by 1.2 ps on the bank write data of
  tile 4.
- The final stage and sign-off take port budgets from different reference
  registers; the difference was inferred from the stage's count of paths
  under its target and from the helper's code, and not measured.
- The tile's side of the final stage's buffer choice was not exercised,
  since no tile build had a net over the slew limit.
- No ckpt case of the TLAST stop bench starts a slot from the offending
  beat's region and then sends a grad beat (section 1).

7 Throughput and Event Figures
==============================

The figures of Interface of the Engine, section 3.4, were measured with a
copy of ``tmb_tlast_stop_tb`` that offers four and then two sequences back
to back at full rate with no offending beat and prints the edge of each
sequence's last grad beat; the copy was run once each on the RTL of
d0cc17a and not committed. The first beat was offered in the cycle ending
at edge 531 and the first sequence's last grad beat was transferred at
edge 17,880, 17,349 cycles later. The next sequences' last grad beats
followed at 16,468, 16,468 and 16,467 cycles (four sequences) and 16,467
cycles (two sequences), and the locked bench's workload run reports 16,467
(``bench_cycles``).
