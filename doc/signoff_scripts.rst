.. ============================================================================
.. signoff_scripts.rst : the project's own sign-off scripts
.. ============================================================================

=========================
Project Sign-off Scripts
=========================

1 Scope
=======

The engine is signed off at both levels by the sign-off command, configured in ``signoff/``.
That command does not trace scan chains, run four-state simulation, time the two levels
flat, count threshold flavours or compare power between activity windows. The project's own
scripts cover these targets of the specification, and the engine is signed off only when
both levels give ``SIGNOFF PASS`` and every script below passes. ``make signoff`` runs the
scripts after the sign-off of the top (``make -k own-checks``), and each script can be run
alone by its make target.

Each script prints one verdict line that holds its figure, exits non-zero on a miss, and
fails when an input is missing, a tool ends without a verdict, a report line can't be read,
or a session or simulation runs past ``OWN_TIMEOUT`` seconds (3,600 by default). A target that a script measures stands in ``signoff/pending``, under a key without a
colon, for as long as it is missed.

2 Scripts
=========

The scripts, their limits and their make targets are listed in the table below.

=====================  ================================  =========================  ======================
Check                  Limit from the specification      Make target                Verdict line
=====================  ================================  =========================  ======================
Scan shift             every chain returns its pattern   ``own-scan-shift``         ``scan shift LEVEL``
Four-state reset       no unknown control output         ``own-xcheck``             ``four-state tmb_top``
Memory selects, BIST   every run ends on BENCH PASS      ``own-memory``             ``memory selects and BIST``
Flat timing            setup and hold slack >= 10 ps     ``own-flat-timing``        ``flat timing CORNER``
SLVT share             28% a level, 10.8% together       ``own-slvt``               ``SLVT share``
Idle, two-tile power   15% and 35% of full load          ``own-power``              ``idle and partial power``
Scan chains            at most 500 flops, within 10%     ``own-scan-chains``        ``scan chains``
Layout report          none, report only                 ``own-layout-report``      ``layout report``
Worst paths            none, report only                 ``own-worst-paths``        ``worst paths``
Lockup timing          setup and hold slack >= 0         ``own-lockup-timing``      ``lockup timing CORNER``
Pin order              the interface's pin order         ``views``                  ``pin order LEVEL``
Power views            reports of the GDS handed off     ``views``                  ``power views``
=====================  ================================  =========================  ======================

The shift constraints keep ``core_clk`` and ``apb_pclk`` asynchronous, so sign-off leaves
untimed the scan chains that pass from ``core_clk`` flops through a lockup latch to
``apb_pclk`` flops. ``scripts/lockup_timing.tcl`` reads the routed top with the shift
constraints at SS and FF, takes the crossing's exceptions off, as one tester clock drives
both clocks in shift, and times every path through each ``scan_lockup_*`` latch. It fails
when the layout has no lockup latch or a path is untimed or negative.

The last two rows of the table run when the hand-off views are built. ``scripts/pin_order.py`` reads the
final DEF of a level and writes every port's edge, layer, position and order along its edge
to the views, and it fails on any port that differs from the pin order of the Engine
Interface Specification, sections 2.1 and 7.1. ``tests/views/pin_order_swap.sh`` swaps two
neighbouring pins in a copy of a DEF and expects that failure, and CI runs it on the placed
tile. ``scripts/views_power.py`` gathers the window power reports and each level's rail
drops, and fails unless both sign-off reports passed on the very GDS that the views carry
and the window reports are newer than the top's sign-off.

The inputs are taken from the build as the table below shows. The netlist checks read the
flow's final netlists (``TILE_FINAL_V`` and ``TOP_FINAL_V`` of ``flow/flow.mk``). Timing,
power and the layout report read the copy of each layout that the sign-off command writes
under ``build/signoff/LEVEL/layout`` and its extracted parasitics under
``build/signoff/LEVEL/parasitics``, because the names in a SPEF must match its netlist.

===============================  ===============================================================
Input                            Scripts that read it
===============================  ===============================================================
Final netlists of both levels    scan shift, four-state, memory, SLVT share, scan chains
``layout/final.v`` of both       flat timing, power
``layout/final.def`` of both     layout report
``parasitics/SS.spef``, ``FF``   flat timing, layout report
``parasitics/TT.spef``           power
``constraints/tmb_*_func.sdc``   flat timing, power, layout report
RTL and ``tb/tmb_top_tb.sv``     four-state (RTL run), power (window times)
===============================  ===============================================================

3 Scan Shift
============

``tests/scan/tmb_tile_scan_tb.sv`` holds the tile netlist, and ``tests/scan/tmb_top_scan_tb.sv``
the top netlist with its eight tiles and the SRAM models, so that the tiles' chains are shifted
through the top's scan ports. Both run in the four-state simulator with the kit's cell models
and no cell delays. scan_en and test_mode are held at 1, both resets are released, and the
shift clock of 100 MHz drives both clock ports.

``tests/scan/tmb_scan_flush.sv`` sends a 32-bit LFSR sequence of its own into every chain for
816 cycles and records every scan output. A chain passes when some delay up to 560 cycles
makes its output repeat the input over every later cycle, inverted or true, because every
SDFH flop inverts. ``scripts/scan_shift.py`` then compares each delay with the chain's
length as traced in the netlist. A chain fails when no delay fits (an open, a constant or an
unknown bit) or when its delay differs from the traced length (a flop skipped or added).

The script does not check capture, the scan enable's tree timing, or the polarity of a chain
against the test program, which the pattern generator takes from the netlist.

4 Four-State Reset
==================

``tests/xcheck/tmb_top_xcheck_tb.sv`` holds the top with every stream empty, grad_tready high
and the test inputs low. Both resets are held low for six APB cycles and released, ID is
read, CTRL is written with every tile enabled and read back, and the run ends 200 core cycles
later. From the fourth APB cycle of reset on, fwd_tready, rev_tready, ckpt_tready,
grad_tvalid, grad_tlast, grad_tuser and irq are checked on every falling core clock edge, and
apb_pready and apb_pslverr on every falling APB clock edge. Any unknown value fails the run.

The run is made twice, on the RTL and on the final netlists, in which every register without
a reset starts unknown. Data outputs (grad_tdata, apb_prdata) are not judged, and only one
reset pattern is run, with both domains released together.

5 Memory Selects and BIST
=========================

``own-memory`` runs the top's testbench on the final netlists of both levels together, the
eight tiles included, with the project's SRAM models. Two runs are made: ``+test=bist``, in
which March C- passes on the checkpoint store with tiles 0 to 3 and then on all 20 SRAMs,
followed by a sequence, and ``+test=enables``, in which one sequence runs on two tiles
between two on every tile. In both runs the testbench compares every SRAM's selects with
the accesses that the run needs, so that a select without an access, or one on a disabled
tile's bank, fails the run. ``scripts/memory_runs.py`` passes the check when each run ends on
``BENCH PASS``.

The sign-off command also runs these tests on the top's final netlist, but with the tiles as
RTL. This check adds the tiles' final netlist.

6 Flat Timing
=============

``scripts/flat_timing.tcl`` reads the sign-off's final netlists of both levels, links the top
with its eight tile copies as modules, reads the top's SPEF and the tile's SPEF once for each
copy (``read_spef -path``), and reads ``constraints/tmb_top_func.sdc`` with propagated clocks.
The SDC is read with ``clock_tree_built`` set, because only then do its port budgets count
from the mean clock arrival at the registers. Read without it, every input was timed for hold
against an ideal launch, and the top's stream inputs missed by up to 485 ps at SS.
One session runs for each corner, SS with the slow RC and FF with the fast. The SDC's 5%
derates apply to both levels.

The verdict gives the worst setup and hold slack and their totals. It fails on slack below
10 ps at either corner (``FLAT_FLOOR_PS``), the floor of release 1.2, and on a loaded net whose
driver has no parasitics. Unloaded nets, which are
never extracted (unread port bits, unused carry outputs), are left out of that count. The
report under ``build/own_checks/flat_timing`` lists the ten worst paths of each check.

The shift mode is not timed flat, nor are recovery and removal judged apart from setup and
hold. The SRAMs keep their one Liberty view at both corners.

7 SLVT Share
============

``scripts/slvt_share.py`` counts the kit's standard cells of each flavour in the final netlist
of each level, without fill, tap and decap cells and without macros. The share together counts
the top's own cells and eight copies of the tile. Each of the three shares must be at most 28%,
and the share together at most 10.8% to one decimal, the figure of release 1.1 that release 1.2
keeps.

8 Idle and Two-Tile Power
=========================

Standard-cell power is compared between three windows that the top's testbench prints as
FIGURE lines: ``idle`` and ``partial`` in the run ``+test=idle_two_tiles`` (streams empty
with clocks running, then one sequence on tiles 0 and 5 enabled over APB), and ``load`` in
the run ``+test=workload``. The limits are 15% of full load for idle and 35% for two tiles.

The steps are these:

1. Both runs are simulated on the RTL, and ``scripts/power_windows.py`` takes the three
   windows from their logs. A run that does not end on ``BENCH PASS``, or that lacks a window,
   fails the check.
2. A sample of ``OWN_POWER_CYCLES`` core cycles (256 by default, one slot) from the middle of
   each window is dumped from a run of the same bench on the sign-off's final netlists
   (``tests/power/tmb_power_dump.sv``, a second top), which ends with its sample.
3. ``scripts/vcd_pins.py`` names each net's code in the dump once more under every cell pin on
   that net, because the power tool reads activity by pin and the dump holds nets.
4. ``scripts/power_window.tcl`` reads both levels flat with their TT parasitics and the dump,
   and takes the standard-cell power as the total of ``report_power`` without its macro and
   pad rows.
5. ``scripts/power_windows.py`` divides idle and two-tile power by full-load power.

The windows' times come from the RTL because the sample must be known before the netlist run
starts. A zero-delay netlist run is cycle for cycle the RTL's, which the sign-off's gate
simulation checks. The sample is used because dumping slows the simulator by two orders of
magnitude (``tools/README.rst``). In steady state every slot repeats the same work on other
data, so one slot stands for the window, but the figures are estimates from a sample and
leave out glitch power, as a zero-delay run does.

9 Scan Chains
=============

``scripts/scan_chain_lengths.py`` traces every chain of both final netlists from scan_in[i]
through buffers, inverters and lockup latches, from each flop's QN to the next flop's SI (or
to the scan mux ahead of a flop with an asynchronous reset), and at the top through each tile
copy's chain to scan_out[i]. It fails when a chain does not end on its own scan_out port, when
a flop is on no chain, when a tile chain reaches no top port, when a chain holds more than 500
flops, or when the shortest and longest chains of both levels together differ by more than
10% of the longest. The lengths of every chain go to ``build/own_checks/scan_chains.txt``.

10 Layout Report
================

``scripts/layout_report.tcl`` reads each level's DEF with its SPEF and functional SDC, one
session for each level and corner, and reports the standard-cell utilization of the core
outside the macros, and for each clock the insertion delay (the late arrival at every
register clock pin) with its spread, followed by ``report_clock_skew``. The figures are
reported and not judged, because the sign-off command holds the limits on them. At the top,
the tile copies are the tile's Liberty view, so their registers are not counted there.

``scripts/worst_paths.tcl`` reads the same inputs with the SDC of each mode, one session for
each level, mode and corner (SS, TT and FF), and lists the ten worst setup and the ten worst
hold paths over all path groups, one a endpoint, with startpoint and endpoint. It serves the
run records and is not judged.

11 Failure Tests
================

Each script was seen to fail on a bad input, as the table below records. The truncated
netlist was the tile's final netlist cut after 3,000,000 characters. The broken chain was the
same netlist with the SI pin of its 2,001st scan flop moved to a new, undriven net.

=====================  ==============================================  ================================================
Script                 Bad input                                       Verdict
=====================  ==============================================  ================================================
Scan shift             chain broken by one connection                  ``scan shift tmb_tile: FAIL, 15 of 16 chains
                                                                       return the pattern at the traced length``
Scan shift             truncated tile netlist                          ``FAIL, ... the file ends inside a statement``
Four-state             routed trial netlist from before grad_tlast     ``four-state tmb_top netlist: FAIL, 397 unknown
                       and grad_tuser were cleared in reset            control outputs in 397 core and 44 APB cycles``
Four-state             truncated tile netlist                          ``FAIL, the simulator exits 1``
Flat timing            truncated tile netlist                          session ends without a verdict (STA-0171)
Flat timing            no sign-off outputs                             ``FAIL, missing input: .../layout/final.v``
SLVT share             truncated tile netlist                          ``FAIL, ... the file ends inside a statement``
Power                  RTL log without the partial window's end        ``FAIL, the idle_two_tiles run prints no partial
                                                                       window``
Power                  results without the load window                 ``FAIL, missing input: .../load.power``
Scan chains            chain broken by one connection                  ``FAIL``, chain 10 broken after 382 flops,
                                                                       63 flops on no chain
Layout report          no sign-off outputs                             ``FAIL, missing input: .../layout/final.def``
Layout report          ``OWN_TIMEOUT=2``                               ``FAIL, timed out after 2 s``
Worst paths            no sign-off outputs                             ``FAIL, missing input: .../layout/final.def``
Memory, BIST           ``MEMORY_ARGS=+sram_fault=5`` (a stuck bit in   ``FAIL, 0 of 1 runs pass on both final netlists``,
                       the model of u_bank2_1), ``MEMORY_RUNS=bist``   BIST_FAIL reads 00000020
Scan chains            tile netlist cut after 3,000,000 characters     ``FAIL, ... the file ends inside a statement``
SLVT share             no tile netlist                                 ``FAIL, missing input: ...``
Pin order              final top DEF with rev_tdata[354] and [355]     ``pin order tmb_top: FAIL, south edge place 967
                       swapped (``tests/views/pin_order_swap.sh``)     holds rev_tdata[355], expected rev_tdata[354]``
Pin order              placed tile DEF with in_rc_data[1] and [2]      ``pin order tmb_tile: FAIL, south edge place 177
                       swapped                                         holds in_rc_data[2], expected in_rc_data[1]``
Power views            the top's GDS given as the tile's               ``power views: FAIL, .../tmb_tile/report.json was
                                                                       not run on the GDS ...``
Views manifest         an empty views folder                           ``views manifest: FAIL, ... holds no files``
Lockup timing          the tile's sign-off layout in place of the      ``lockup timing FF: FAIL, no lockup latch in the
                       top's                                           layout``
=====================  ==============================================  ================================================

The four rows from ``Memory, BIST`` to the second ``SLVT share`` were run with the scripts of
commit 029e74d on the final netlists of run 04, and each can be repeated by giving the make
target the variables shown. The last five rows were run on the layouts of make-signoff-2, with
the view scripts of commit 0998087 and the lockup timing script as first committed. The
other rows were run on earlier netlists and scripts.

12 Results
==========

Every script was run by ``make signoff`` in run make-signoff-1 (commit 24c23d1, RTL of
88b1248), from an empty build folder. The netlist checks read the flow's final netlists of
both levels. Flat timing, power and the reports read the outputs of the full sign-off runs
``signoff-tile-5`` and ``signoff-top-6`` of the same run. Every check passes, as the table
below shows.

======================  =======  ==================================================================
Check                   Verdict  Figure
======================  =======  ==================================================================
Scan shift, tile        PASS     16 of 16 chains return the pattern at the traced length (445, 446)
Scan shift, top         PASS     171 of 171 chains (43 of the top, 128 through the tiles)
Four-state, RTL         PASS     0 unknown control outputs in 397 core and 44 APB cycles
Four-state, netlists    PASS     0 unknown control outputs in 397 core and 44 APB cycles
Memory selects, BIST    PASS     ``bist`` and ``enables`` pass on both final netlists
Flat timing, SS         PASS     setup WNS +19.2 ps, hold WNS +20.0 ps, TNS 0
Flat timing, FF         PASS     setup WNS +266.0 ps, hold WNS +11.9 ps, TNS 0
SLVT share              PASS     tile 10.5%, top 12.1%, together 10.8% of cells
Idle power              PASS     3.6% of full load (10.981 against 305.934 mW of standard cells)
Two-tile power          PASS     29.6% of full load (90.409 mW)
Scan chains             PASS     16 tile and 43 top chains of 445 to 446 flops, spread 0.2%
======================  =======  ==================================================================

The layout reports, which are not judged, give the figures in the table below. The top's
utilization is that of the core outside the tiles and SRAMs.

===========  ======  ===========  ==========================  ==========================
Level        Corner  Utilization  core_clk insertion, skew    apb_pclk insertion, skew
===========  ======  ===========  ==========================  ==========================
tmb_tile     SS      61.5%        206 to 231 ps, 25 ps        none
tmb_tile     FF      61.5%        116 to 135 ps, 18 ps        none
tmb_top      SS      22.3%        422 to 685 ps, 262 ps       88 to 92 ps, 4 ps
tmb_top      FF      22.3%        260 to 419 ps, 159 ps       48 to 52 ps, 4 ps
===========  ======  ===========  ==========================  ==========================

The worst flat hold at FF (+11.9 ps) equals the top's worst hold in sign-off, a path
between two scan neighbours of the checkpoint store's exp stage. The worst flat setup path at SS (+19.2 ps) runs from
``rev_tvalid`` to a column's rev slice, and reads about 5 ps later than in sign-off because
the flat mean register arrival, the reference of the port budgets, also counts the tiles'
registers. The worst paths of each level, mode and corner are in
``runs/07_worst_paths.txt``. The power figures are estimates from one sampled slot of 256
cycles in each window, at TT without glitch power. The four-state run covers one reset
pattern only, with both domains released together.
