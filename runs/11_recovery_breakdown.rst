.. ============================================================================
.. 11_recovery_breakdown.rst : power and cells of the merged baseline
.. ============================================================================

====================================================
Run 11: Power and Cell Breakdown of the 1.2 Baseline
====================================================

The merged baseline is commit e962ad1 built from RTL with release 1.1's flow
settings (``build/`` at the baseline's cache folder). Its tile signed off
with ``SIGNOFF PASS`` and the same GDS as releases 1.0 and 1.1 (eb6b5d2e...),
so the tile's figures below are the baseline's. The baseline's top layout
was finished and is counted here, and its sign-off (tmb_top at e962ad1,
named baseline below) reported ``SIGNOFF FAIL`` with power_mw 363.05 mW,
placed_cells 111,274, setup +31.2 ps at SS and hold +10.5 ps at FF. Its
failures (section 6) are router shorts and slew, not in the power or the
cells that this record reads. The top's power is also given for release
1.1's top sign-off (tmb_top_eco1, 362.35 mW and 113,334 placed cells, the
figures of eco1-full-6). Release 1.0's top is the top that release 1.1's
build rebuilt from the frozen scripts as the ECO's start.

The tables are written by these scripts, each of which fails on a missing or
unreadable input:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Reads
   * - ``scripts/power_breakdown.py``
     - a level's sign-off folder (``power/instances.tsv``,
       ``activity/activity.tcl``, ``layout/final.v``, ``report.json``), and
       for the top the tile's sign-off folder and ``signoff/tmb_top.toml``
   * - ``scripts/stage_cells.tcl``
     - one stage database, run through ``$(TIMING_RUN)``, writing its
       instances and masters
   * - ``scripts/cell_origins.py``
     - the instance lists of stages 3_3 to 6_final
   * - ``scripts/hold_buffers.py``
     - a final netlist and the instance lists of two stages
   * - ``scripts/buffered_nets.py``
     - the routed DEF and netlist, the platform's ``setRC.tcl`` and
       ``flow/scripts/final_rc.tcl``
   * - ``scripts/repair_picture.tcl``
     - the final DEF with the kit's, SRAM and tile LEFs, in OpenROAD

For example, the top's power and the baseline's cells were made with:

.. code-block:: text

   python3 scripts/power_breakdown.py --signoff SIGNOFF/tmb_top_eco1 --level tmb_top \
     --tile-signoff SIGNOFF/tmb_tile --config signoff/tmb_top.toml
   STAGE_ODB=RESULTS/4_1_cts.odb STAGE_FILE=STAGES/4_1_cts.tsv $(TIMING_RUN) scripts/stage_cells.tcl
   python3 scripts/cell_origins.py --stages STAGES --groups STAGES/groups.tsv

1 Power at TT on the Full-Load Workload
=======================================

1.1 Composition
---------------

The sign-off command computes each instance's internal, switching and
leakage power at TT with the workload's pin activity. The tile copies appear
in the top's table at zero, and each counts at the tile's own sign-off power
instead. Each SRAM also gets the 0.08 mW of ``power.macro_mw`` in
``signoff/tmb_top.toml``, which is in no instance row. The top's figure is
therefore composed as follows, and the script checks the sum against
``power_mw`` to 0.01 mW:

.. code-block:: text

   tmb_top: power_mw 362.354 = instances 84.239 + macro figures 1.600 + 8 tile copies x 34.564
   baseline: 363.055 = instances 84.940 + macro figures 1.600 + 8 tile copies x 34.564

.. list-table:: Power by level, release 1.1 top sign-off with the baseline tile
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Level
     - Cells
     - Internal mW
     - Switching mW
     - Leakage and others mW
     - Total mW
   * - Top's standard cells
     - 113,334
     - 16.62
     - 15.49
     - 0.22
     - 32.33
   * - SRAMs (with 1.60 mW of macro figures)
     - 20
     - 48.25
     - 1.08
     - 4.18
     - 53.51
   * - Tile copies, 8 at 34.564 mW
     - 8
     - 
     - 
     - 276.51
     - 276.51
   * - Top
     - 
     - 
     - 
     - 
     - 362.35

The baseline's own standard cells take 33.03 mW in 111,274 cells (16.75 mW
internal, 16.08 mW switching, 0.21 mW leakage), and its SRAMs and tile
copies the same as release 1.1's. The tile copies carry 76% of the figure
and the top's standard cells 9%, so
the power target (32.1 mW less than the baseline) must come mainly from the
tile, about 4.0 mW a copy.

1.2 Classes
-----------

Registers are the scan flops (every register is an SDFH cell). Their
internal power is counted as the clock pins' class, since it includes the
energy of every clock edge, and their output switching as register data. The
clock tree is the ``clkbuf`` cells and the ICG cells. Leakage is given apart
by threshold class, and the other classes hold internal and switching power
alone.

.. list-table:: Power by class (mW)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - Tile cells
     - Tile mW
     - Top 1.1 cells
     - Top 1.1 mW
     - Baseline top cells
     - Baseline top mW
   * - Combinational, synthesized
     - 47,174
     - 16.54
     - 27,615
     - 3.64
     - 27,531
     - 3.74
   * - Register clock pins (flop internal)
     - 7,124
     - 9.01
     - 19,160
     - 6.27
     - 19,160
     - 6.26
   * - Register data (flop outputs)
     - 
     - 1.34
     - 
     - 0.41
     - 
     - 0.41
   * - Clock tree buffers
     - 368
     - 2.53
     - 2,045
     - 6.23
     - 1,871
     - 5.57
   * - Clock gates (ICG)
     - 435
     - 1.50
     - 1,084
     - 0.77
     - 1,084
     - 0.69
   * - Setup repair buffers (rebuffer, remap)
     - 3,146
     - 2.72
     - 10,137
     - 3.36
     - 10,343
     - 4.05
   * - Design repair buffers, slew (load_slew)
     - 3
     - 0.00
     - 28,123
     - 8.25
     - 28,054
     - 8.90
   * - Design repair buffers, length (max_length, wire)
     - 0
     - 0.00
     - 1,120
     - 0.87
     - 1,174
     - 0.88
   * - Hold buffers
     - 3,163
     - 0.54
     - 22,023
     - 1.87
     - 19,993
     - 1.88
   * - Port buffers
     - 582
     - 0.31
     - 2,027
     - 0.44
     - 2,064
     - 0.43
   * - Leakage, RVT, LVT, SLVT cells
     - 38,518, 16,945, 6,532
     - 0.00, 0.01, 0.06
     - 88,903, 10,750, 13,681
     - 0.01, 0.01, 0.19
     - 87,833, 10,703, 12,738
     - 0.01, 0.01, 0.18
   * - SRAMs
     - 
     - 
     - 20
     - 53.51
     - 20
     - 53.51
   * - Level total
     - 61,995
     - 34.56
     - 
     - 362.35
     - 
     - 363.05

In the tile 6,090 of the 7,124 flops have a clock pin at the full 900 MHz
and 1,034 are behind gates that close under full load. The enable flops of
the datapath take most of it: in ``u_gradient`` 4,351 enable flops are clocked
every cycle and take 6.52 mW of internal power, while their outputs change on
0.20 of the cycles. At the top 2,802 of 19,160 flops run at the full clock,
and the top's clock power is the tree itself (6.23 mW in 2,045 buffers).

1.3 Units
---------

Synthesis keeps the hierarchy in register names alone, so every other cell
is given to the unit of the registers that its outputs reach, or else to
that of its drivers. Cells between ports and macros alone are named by what
they join. Added cells are port, repair and hold buffers.

.. list-table:: Tile power by unit (mW), baseline tile sign-off
   :header-rows: 1
   :widths: 28 12 10 10 10 10 10 10

   * - Unit
     - Cells
     - Flops
     - Added
     - Total
     - Flops
     - Logic
     - Added
   * - g_lane[0] u_gradient
     - 42,153
     - 4,357
     - 3,913
     - 22.26
     - 7.53
     - 12.27
     - 2.46
   * - g_lane[0] u_recompute
     - 11,639
     - 1,245
     - 1,158
     - 5.88
     - 1.72
     - 3.41
     - 0.75
   * - Clock tree and gates
     - 803
     - 
     - 
     - 4.03
     - 
     - 
     - 
   * - g_lane[0] u_param_accum
     - 4,755
     - 529
     - 549
     - 1.54
     - 0.50
     - 0.87
     - 0.17
   * - Tile-level registers (bank, param, rc)
     - 1,239
     - 285
     - 889
     - 0.61
     - 0.41
     - 0.03
     - 0.18
   * - u_ctrl
     - 1,406
     - 708
     - 385
     - 0.25
     - 0.21
     - 0.01
     - 0.03

.. list-table:: Top power by unit (mW), release 1.1 top sign-off and the baseline top
   :header-rows: 1
   :widths: 28 11 9 9 9 9 9 9 9

   * - Unit
     - Cells
     - Flops
     - Added
     - Total
     - Flops
     - Logic
     - Added
     - Baseline total
   * - Clock tree and gates
     - 3,129
     - 
     - 
     - 7.00
     - 
     - 
     - 
     - 6.27
   * - g_column[0]
     - 15,727
     - 3,338
     - 8,964
     - 4.23
     - 1.12
     - 0.51
     - 2.60
     - 4.79
   * - g_column[2]
     - 16,432
     - 3,338
     - 9,741
     - 4.03
     - 1.11
     - 0.53
     - 2.39
     - 4.10
   * - g_column[3]
     - 15,317
     - 3,338
     - 8,696
     - 3.86
     - 1.11
     - 0.52
     - 2.22
     - 4.66
   * - g_column[1]
     - 14,765
     - 3,338
     - 8,042
     - 3.83
     - 1.12
     - 0.54
     - 2.17
     - 4.08
   * - u_grad_out
     - 17,471
     - 3,347
     - 10,205
     - 3.72
     - 1.36
     - 0.44
     - 1.92
     - 3.61
   * - Ports to tile copies
     - 2,131
     - 
     - 2,131
     - 1.82
     - 
     - 
     - 1.82
     - 1.81
   * - u_bank_mux (16)
     - 5,098
     - 240
     - 2,514
     - 1.17
     - 0.07
     - 0.70
     - 0.40
     - 1.15
   * - u_ckpt_store
     - 13,527
     - 1,539
     - 6,853
     - 1.16
     - 0.30
     - 0.14
     - 0.71
     - 1.26
   * - u_sequencer
     - 1,619
     - 251
     - 567
     - 0.40
     - 0.27
     - 0.04
     - 0.09
     - 0.37
   * - Tile copies to SRAMs
     - 1,374
     - 
     - 1,374
     - 0.37
     - 
     - 
     - 0.37
     - 0.29
   * - u_ckpt_mux (4)
     - 1,776
     - 60
     - 709
     - 0.29
     - 0.02
     - 0.02
     - 0.25
     - 0.19
   * - u_regs, u_mbist, tile copies to ports and the rest
     - 4,968
     - 371
     - 3,634
     - 0.46
     - 0.20
     - 0.21
     - 0.03
     - 0.45

At the top, added cells take more power than the synthesized logic in every
unit: in the four columns 9.4 mW against 2.1 mW (10.9 mW against 2.3 mW in
the baseline).

2 The Top's Placed Cells by Origin
==================================

Each stage database of the baseline's top was listed through the layout
tool, and each final cell is counted by the prefix of its name and by the
first stage that holds it. Tap, fill, decap and macros are left out, which
is how sign-off counts ``placed_cells`` (111,274 in the baseline's
sign-off as here). The same count on release 1.0's top gives 112,808, and the 526 cells that ECO 1 added net make release 1.1's
113,334. No cell is named ``max_cap`` or ``fanout``, so design repair's
buffers split into slew (``load_slew``) and length (``max_length`` and
``wire``) alone.

.. list-table:: Baseline top (e962ad1), final cells by origin and first stage
   :header-rows: 1
   :widths: 26 11 11 11 11 11 11 9

   * - Origin
     - Global placement
     - Placement repair
     - Tree and its repair
     - Global route repair
     - Final stage
     - Total
     - Power mW (1.1)
   * - Synthesis (flops, logic, clock gates)
     - 47,719
     - 32
     - 24
     - 
     - 
     - 47,775
     - 
   * - Design repair, slew
     - 
     - 1,771
     - 
     - 26,283
     - 
     - 28,054
     - 8.25
   * - Design repair, length
     - 
     - 187
     - 
     - 987
     - 
     - 1,174
     - 0.87
   * - Setup repair and placement buffering
     - 8,583
     - 
     - 1,487
     - 273
     - 
     - 10,343
     - 3.36
   * - Hold repair
     - 
     - 
     - 7,317
     - 8,367
     - 4,309
     - 19,993
     - 1.87
   * - Clock tree buffers
     - 
     - 
     - 1,871
     - 
     - 
     - 1,871
     - 6.23
   * - Port buffers (input, output)
     - 2,064
     - 
     - 
     - 
     - 
     - 2,064
     - 0.44
   * - All
     - 58,366
     - 1,990
     - 10,699
     - 35,910
     - 4,309
     - 111,274
     - 

The 8,583 ``rebuffer`` cells first seen at global placement are the
timing-driven placement's own buffering, and the port buffers are placed in
the same step. Detailed placement's setup repair (3_5) changed no cell in
the baseline. Between stages the repairs also took cells out: 2,762 at the
tree and 1,097 at global routing.

The repair after global routing reported 7 slew and 1 capacitance
violations and 4,345 long wires, but also 23,063 nets that run into or over
the hardened blocks and that it held to a sharper slew than the 250 ps limit,
and it inserted 30,197 buffers in 26,232 nets. The design repair buffers at
the top are therefore set by that rule, not by the slew, capacitance or
length limits. The tile's slow view gives its 368 input pins a
max_transition of 219.6 to 249.9 ps (109 of them under 240 ps), against the
250 ps of the constraints. Which of the two conditions (into a block, or over
it) took each net is not in the log.

Hold repair after the tree and at global routing (15,684 buffers) is given by
path in section 4.

The picture below is the baseline's final DEF (e962ad1) drawn by
``scripts/repair_picture.tcl``. Design repair's slew buffers are green and
its length buffers yellow, setup repair and placement buffering cyan, hold
buffers after the tree magenta, final-stage hold buffers red and clock tree
buffers dark green. The slew buffers fill the channels between the tiles, and
the hold buffers gather along the stream inputs on the south edge.

.. image:: ../doc/images/tmb_top_repair.png
   :width: 100%

3 Nets That Design Repair Buffered
==================================

These are the nets on either side of each of the 29,228 design repair
buffers in the baseline's final DEF, with their routed wires read from the
DEF. Repair plans the wires of its buffers with ``set_wire_rc -signal`` from
the platform's ``setRC.tcl`` (32.3 ohm/um, 0.173 fF/um), while the timing
after global routing prices the routed layers with the same file's
``set_layer_rc`` values. The project's scripts set no signal wire RC of their
own (``cts_setup.tcl`` sets only the clock's, on M5).

.. code-block:: text

   design repair buffers: 29,228; their nets with wires: 45,920; wire 979.1 mm
   net length: median 19.3 um, 90th percentile 43.4 um, longest 314.2 um

.. list-table:: Routed length and per-layer RC of the buffered nets
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Wire mm
     - Share
     - ohm/um
     - fF/um
   * - M2
     - 120.7
     - 12.3%
     - 46.2
     - 0.185
   * - M3
     - 183.2
     - 18.7%
     - 36.3
     - 0.154
   * - M4
     - 234.1
     - 23.9%
     - 20.3
     - 0.189
   * - M5
     - 220.2
     - 22.5%
     - 19.3
     - 0.172
   * - M6
     - 150.9
     - 15.4%
     - 11.9
     - 0.176
   * - M7
     - 69.9
     - 7.1%
     - 12.5
     - 0.147
   * - Length-weighted mean
     - 979.1
     - 
     - 24.4
     - 0.173
   * - Repair's estimate
     - 
     - 
     - 32.3
     - 0.173

The layers used give 76% of the resistance that repair assumes and the same
capacitance. The buffered nets are short (median 19 um), so their slew is set
mainly by capacitance and the higher resistance changes little: most of these
buffers follow the rule on nets into and over blocks (section 2), and the
resistance matters for the 1,174 length buffers and for the nets of more
than about 100 um.

4 Hold Buffers of the Final Stage
=================================

4.1 Release 1.0
---------------

Release 1.0's final stage (``flow/scripts/final_eco.tcl``) found 67
endpoints under its 10 ps margin on the extracted routed top and inserted
4,129 hold buffers. Each of them was followed forward through buffers to
its endpoints and back to its start point in release 1.0's final netlist:

.. code-block:: text

   hold buffers inserted: 4,129; endpoints reached: 4,728; buffers with more than one endpoint behind them: 88

.. list-table:: Release 1.0 final-stage hold buffers by path
   :header-rows: 1
   :widths: 70 30

   * - Start point to endpoint (bits folded)
     - Buffers
   * - scan hop, g_column param_set QN to param_set SI
     - 857
   * - scan hop, u_grad_out buffer_data
     - 499
   * - scan hop, g_column u_rev_slice entry_data
     - 464
   * - scan hop, g_column staging
     - 349
   * - scan hop, g_column u_fwd_slice entry_data
     - 246
   * - scan hop, u_ckpt_store u_stream entry_data
     - 135
   * - scan hop, u_grad_out gather
     - 105
   * - all register QN to register SI
     - 3,120
   * - tile output pin to an AO21 of the top
     - 415
   * - AO32 (stream valid multiplexer) to register D
     - 305
   * - input port to AO32
     - 54
   * - other paths
     - 235

Every endpoint is on ``core_clk`` (3,526 buffers) or behind a gate of the
top's logic (603). No endpoint took more than four buffers, so the count does
not come from paths on which a buffer adds little delay. It comes from the
number of endpoints that the repair touched, about 4,700 against the 67 under
the margin at its start. The stage's log shows the same: the worst hold was
-7.0 ps at entry and +11.5 ps after 671 buffers, and the other 3,458 were
inserted while the worst figure that the log gives stayed above the 10 ps
margin. The repair times both corners in one session, and which corner or
which estimate kept it working on the scan hops was not found here.

4.2 Baseline
------------

The baseline's final stage behaves in the same way: 29 endpoints under the
margin, a worst hold of +4.0 ps at entry and +10.3 ps after 519 buffers,
and 4,309 buffers in all, 4,002 of them on scan hops (register QN to the
next SI) and 80 from ``u_grad_out.grad_tdata`` to its output ports.

Hold repair after the tree and at global routing inserted 15,684 buffers
that are still in the baseline's final netlist, on 8,798 endpoints:

.. list-table:: Baseline hold buffers of the tree and global routing stages
   :header-rows: 1
   :widths: 70 30

   * - Start point to endpoint
     - Buffers
   * - AO32 (stream valid multiplexer) to register D
     - 5,242
   * - register QN to register SI (scan hops)
     - 4,912
   * - input port to the top's logic (2,869 of them to AO32)
     - 2,886
   * - tile output pin to the top's logic
     - 841
   * - bank multiplexer gates to SRAM pins
     - 730
   * - register QN to register D
     - 557
   * - other paths
     - 516

The stream paths (port to the valid multiplexer to ``edge_data`` and
``staging``) take 8,111 buffers. They are port paths whose minimum input
delay is measured from the mean clock arrival, and the endpoint with most
buffers behind it (``g_column[0].u_column.staging[1][3][32]``) has 16. The
SRAM pins take 730.

5 Candidate Fixes
=================

From the baseline the targets need 32.1 mW less (mostly in the tile, about
4.0 mW a copy) and 26,274 fewer placed cells at the top. Each fix below is to be judged at placement or
global routing before it is routed. The estimates are from the counts and
power per cell above and are not measured.

.. list-table:: Candidate fixes and the figures they should move
   :header-rows: 1
   :widths: 34 18 24 24

   * - Fix
     - Figure
     - Expected change
     - Risk
   * - Top: design repair on nets into and over the hardened blocks only to
       the limits that sign-off checks (the rule of section 2)
     - top placed_cells, power_mw
     - -15,000 to -24,000 cells, -4 to -7 mW
     - slew and setup on the stream and bank nets over the tiles
   * - Top: final-stage hold repair bounded to the endpoints under its
       margin (buffer budget, or only those endpoints)
     - top placed_cells
     - -3,500 to -4,000 cells, -0.3 mW
     - hold at FF nearer its +10 ps goal
   * - Top: hold after the tree on the stream inputs and scan hops with a
       margin of the corner that needs it, not both
     - top placed_cells
     - -3,000 to -8,000 cells, -0.3 to -0.7 mW
     - hold at FF on the stream ports
   * - Top: less buffering in timing-driven global placement (8,583
       rebuffer cells)
     - top placed_cells, power_mw
     - -2,000 to -5,000 cells, -1 to -2 mW
     - setup on the handshake fanout (+23.8 ps at SS in release 1.0)
   * - Top: repair's signal wire RC set to the layers used (24.4 ohm/um,
       0.173 fF/um)
     - top placed_cells
     - -300 to -800 cells (length buffers), -0.3 mW
     - slew on the longest nets
   * - Tile: clock gates for the enable flops of ``u_gradient`` and
       ``u_recompute`` (5,338 flops clocked every cycle, 8.0 mW internal)
     - power_mw (8 copies)
     - up to -2 to -3 mW a copy, -16 to -24 mW; depends on how often the
       enables are low under full load, not measured
     - setup on the enables, gate count and the tree's skew
   * - Tile: setup repair with power in its cost (2,830 rebuffer cells,
       2.59 mW)
     - power_mw (8 copies)
     - -0.5 to -1 mW a copy, -4 to -8 mW
     - tile setup at SS (+31.2 ps)
   * - Tile: smaller clock gates and fewer leaf buffers (435 ICGx4 at
       1.50 mW, 368 buffers at 2.53 mW)
     - power_mw (8 copies)
     - -0.5 to -1 mW a copy, -4 to -8 mW
     - skew and hold at FF

6 Not Done or Not Checked
=========================

- The baseline's top sign-off failed on 65 router shorts and the matching
  DRC and LVS shorts (M2 to M6, in the channel between the tile rows near
  x = 186 to 278 um, y = 202 to 212 um) and on 4 pins over the slew limit
  (worst ``remap60804/A1``, 0.657 ns at SS). The finish stage's extraction
  after the final stage also stopped on 125 layout faults, so no
  ``6_final.spef`` was written. The goals power_mw and placed_cells are
  open, as expected before any change. None of this was looked into here.
- The baseline's top finish stage ended with a failed extraction after the
  final stage (125 layout faults, no parasitics kept), so the baseline's
  ``6_final.spef`` was not written. The DEF, netlist and GDS that this record
  reads were written before that step.
- Which corner or estimate kept the final stage's hold repair going after its
  worst figure passed the margin (section 4) was not found. A report of the
  endpoints under the margin at each corner, before and after the repair,
  would tell.
- The class of register clock pins holds all flop internal power. How much of
  it is data-driven was not separated.
- The unit of a cell outside the register hierarchy is inferred from the
  netlist, and cells shared between units go to the unit most of their loads
  belong to.
- SRAM power rests on typical-only views and is an estimate.
