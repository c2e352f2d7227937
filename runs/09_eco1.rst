================================================================================
09 ECO 1: TLAST error record on the routed top
================================================================================

ECO 1 adds the TLAST_INFO record of release 1.1 (Specification, section 11)
to the routed top of release 1.0 without moving a start cell. The RTL and the
bench stay at release 1.0, and the change is the pair of patches in ``eco/``.
This record covers the ECO stage (``make eco1-layout``), its runs on the
database that the frozen scripts build (the top of run release-2 rebuilt at
commit 4309507, GDS 39adb595... as in release 1.0), and its sign-off.

1 Stage
=======

The stage takes these steps, all in ``flow/scripts/eco1.tcl`` with the
edits that ``scripts/eco_edits.py`` writes:

1. The patched copies are synthesized with the top's script and settings
   (20 s). The new netlist has 47,840 cells and 19,158 registers.
2. The new registers (17 flops and the record's clock gate) and the
   registers whose data logic changes are taken with their cones back to
   registers, macros and ports. The rebuilt registers are named in the
   stage's settings (``ECO1_REBUILT``): ``apb_prdata``, ``apb_pready``,
   ``apb_pslverr``, ``waiting`` and the crossing's answer word ``b_hold``,
   68 registers, which select 7 and the new ID value reach. The cones hold
   419 gates with 296 boundary nets, which map to the routed top's nets
   through the drivers' instance and pin names (a port through its input
   buffer).
3. The cones' gates are created and the new flops become scan flops on the
   nearest scan enable net. Each new load of a signal that the old cones read
   through a buffer chain of release 1.0 moves to the chain's net that most
   of the old cone's gates read (116 loads on 64 chains), so that the chain
   stays; the old cones that drive nothing any more are then removed (202
   cells, 257 before chains were taken over).
4. Every new cell goes to the mean place of the cells that it connects to,
   then to the nearest stretch of its width in a row that holds only fill
   and decap cells, which give way (546 cells). Every start cell is locked
   while the new cells are legalized.
5. The record's gate and the two tlast flops hang on
   ``clknet_leaf_453_core_clk``, the leaf of the sequencer's stream edge
   flops, which the stage traces to ``core_clk`` without a gate on the way.
   The gate's test enable is the test_mode net of the nearest gate.
6. Each new flop is put ahead of the nearest old ``core_clk`` flop whose scan
   input comes from another ``core_clk`` flop, one new flop in each of 17
   chains (11 to 27).
7. The changed nets are routed in the router's incremental session. While
   the router runs, every start net that the stage left alone has its wires
   fixed, but for those with wires on M1 to M3 (``ECO1_FREE_LAYERS``, vias by
   their lower layer) over one of the cells being wired (``ECO1_ROUTE_HALO``,
   0 um), so that the router cannot move sound neighbours to make way
   (section 4). Where violations are left, the held nets named in them or
   with wires at their places are freed and the route runs again, up to four
   rounds, and then with every net free. Then, on the
   extracted wires and the built tree, only new cells and nets may change
   (every start cell and untouched net is held by ``set_dont_touch``), and
   slew, setup (20 ps margin) and hold (10 ps margin) are repaired. The repair
   cells take free stretches beside their nets, and the changed nets are
   routed again in the same way. A second pass runs while setup at SS on the
   new paths ends under zero.
8. Fill and decap cells take the space left, and the DEF, netlist, SPEF and
   database are written. The flow's own merge writes the GDS, whose header
   dates are then fixed.

The figures of the stage (run eco1-21, the stage of commit fa970d8 with the
chains of step 3 and the routing of step 7, built on this machine from the
committed files) are given in the following table. The stage of commit
fbed839, which release run release-3 signed off (run eco1-20), and the stage
before fixed-neighbour routing (run eco1-13) are given beside it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - eco1-21
     - eco1-20
     - eco1-13
   * - cells of the patch (cones, flops and gate)
     - 437
     - 437
     - 437
   * - repair cells, pass 1
     - 270
     - 396
     - 300
   * - repair cells, pass 2
     - 21
     - none run
     - 28
   * - fill and decap cells written
     - 1,065
     - 1,241
     - 1,212
   * - cells removed: old cones
     - 202
     - 257
     - 257
   * - cells removed: fill and decap
     - 848
     - 958
     - 899
   * - start cells moved or resized
     - 0
     - 0
     - 0
   * - nets that the stage routes again
     - 1,132
     - 1,279
     - 1,211
   * - start nets that the router changed besides
     - 270
     - 563
     - about 1,170
   * - router violations after the last route
     - 0
     - 0
     - 0

In eco1-21 pass 1 inserted 209 slew, capacitance and length buffers (76 slew
and 43 length violations) and 61 hold buffers (worst -71.2 ps at
``u_sequencer.rev_last_q``), and setup (worst -118.8 ps at
``u_sequencer.tlast_beat[7]`` before repair) was repaired by resizing alone;
the route after it ended at -20.8 ps at SS on the new paths, so pass 2 ran
and added 18 buffers and 3 hold buffers. In eco1-20 pass 1 inserted 237 slew, capacitance and length buffers (89 slew
and 48 length violations, most on new nets that run over the tiles), 102
buffers for setup (worst -238.7 ps at ``u_regs.u_cdc.b_hold[0]`` before
repair) and 57 hold buffers (worst -59.2 ps at ``u_sequencer.rev_last_q``),
and resized 130 new cells. With the neighbours fixed the new nets take longer
ways, so the repair spent about 100 cells more than in eco1-13.

Timing of the new paths in the stage, on its own extraction and the flow's
constraints, is given in the following table (``eco1_timing.txt`` in the
stage's folder lists every new and rebuilt register).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - SS and FF, eco1-21
     - SS and FF, eco1-20
     - SS and FF, eco1-13
   * - setup, worst new path
     - +23.2 ps, +352.3 ps
     - +142.7 ps, +360.5 ps
     - +21.9 ps, +351.6 ps
   * - hold, worst new path
     - +50.6 ps, +19.6 ps
     - +50.6 ps, +19.6 ps
     - +50.8 ps, +19.7 ps

Three runs of the stage of commit fa970d8 from one database, in different
folders (eco1-21 and the trials eco1-trial-r2 and eco1-trial-r4 of the same
script), gave the same DEF (sha256 fc66b15d...) and the first two the same
netlist (5e6d226e...); for the stage of fbed839, eco1-20 and eco1-trial-f1
gave the same DEF and netlist (cdc5d3a4... and 3aed58b7...). The stage takes
about 1 minute 20 s on 8 threads and the merge 30 s.

2 What Failed on the Way
========================

- Synthesis restructures the whole flat netlist after a local change, so a
  structural comparison of the two netlists' cones found 6,748 of 42,664
  endpoints changed. The registers whose data logic changes are named
  instead, and sign-off's equivalence proves that no other changed.
- Legalization of cells placed at their mean place failed for 10 cells with
  fill removed in a 3 um window, and removed 7,019 fill cells. The stage now
  looks for a free stretch first. Legalization still moved 249 of the 437
  cells from the stretches found for them, 150 by up to 50.4 um (DPL-9537,
  "no place was free nearer"). The cause was not found, and the repair that
  follows works on the legal places.
- The first scan stitch found only chains whose flops have no bus index,
  because the clock's register list gives escaped names. It now maps them
  through the database.
- A repair over the whole design before routing changed 1,301 start cells and
  saw -1.9 ns of false setup slack, because the database's do-not-touch flag
  did not hold the start cells and the tree was timed as not built. The
  repair now runs on the extracted routed wires, with the start cells and
  untouched nets under ``set_dont_touch``.
- Without repair the record's beat missed setup by up to 732 ps at SS, and
  after one pass it missed by 5.4 ps once the nets were routed again, which
  led to the second pass.
- The first sign-off of the ECO's top (eco1-full-1) failed three checks:
  frozen (1,653 exceptions matched no change, because the frozen check does
  not judge added cells other than new clock sinks, nor fill cells),
  parasitics (47 new nets partly routed, because the repair changed them
  before the router's incremental session opened) and lvs (2,376,104 wires
  missing from the GDS, because the flow's merge reads its LEF files relative
  to the DEF's folder, and the stage's first folder lay at another depth).
  The run was stopped after lvs. All three were mended in the stage, and the
  frozen exceptions are generated from the stage's change record
  (``scripts/eco_except.py``).

3 Sign-off
==========

The stage of commit fa970d8 (buffer chains taken over and wire-based
freeing, section 4) was signed off in release run release-4 of commit
f7440ca (eco1-full-6, ``runs/10_release_1_1.rst``, section 1):
``SIGNOFF PASS tmb_top_eco1: 30 passed``, with setup +20.5 ps at SS (the
rebuilt path ``u_ckpt_store.staging_full`` to ``u_regs.u_cdc.b_hold[0]``),
hold +11.9 ps at FF, worst clock slew 52.7 ps, 728 cells added, 202 removed,
none moved or resized and 1,600 nets routed again; its ``--release`` run
(release-eco1-2) passed. An earlier whole run on the same layout
(eco1-full-5, on eco1-21) was stopped after 19 checks had passed, to leave
the memory to the release run.

The stage of commit fbed839 (fixed-neighbour routing) was run in the release
run release-3 (eco1-full-4):
``SIGNOFF OPEN tmb_top_eco1 (not signed off): 29 passed; open: goals``, with
``nets_rerouted`` at 2,099 the only open item, clocks passed (worst clock
slew 46.0 ps), setup +23.0 ps at SS, hold +11.9 ps at FF, 833 cells added and
257 removed. Two partial runs before it: eco1-clocks-1 (``--only clocks`` on
the layout of the trial eco1-trial-dt, which has the ICGx4 gate) and
eco1-clocks-2 (``--only clocks`` on eco1-20) passed every clocks item and
failed only on the pending row of the slew miss, which was then removed.

The earlier whole run on the stage of commit 87d26b3 is described below.

The ECO's top was signed off in a whole run on the build of commit 87d26b3
(run eco1-full-3, ``signoff run signoff/tmb_top_eco1.toml --record``, 64
minutes on 8 threads, beside the own scripts in its second half). The tile is
that of release 1.0, whose run signoff-tile-8 the levels check took. The
verdict was ``SIGNOFF FAIL tmb_top_eco1 (not signed off): 28 passed; failed:
clocks, goals``.

Its figures against the release 1.0 top (signoff-top-9) are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.0 top
     - ECO 1 top
   * - setup slack at SS, func
     - +23.9 ps
     - +23.3 ps
   * - hold slack at FF
     - +11.9 ps
     - +11.9 ps
   * - static drop
     - 1.58%
     - 1.58%
   * - power at full load (TT)
     - 362.3 mW
     - 362.3 mW
   * - router violations, DRC
     - 0, passed
     - 0, passed
   * - LVS, equivalence, frozen
     - passed, passed, -
     - passed, passed, passed
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - sequence time
     - 16,467 cycles
     - 16,467 cycles
   * - cells added, removed, resized, moved
     - -
     - 765, 257, 0, 0
   * - nets routed again
     - -
     - 2,489

The two misses:

- clocks: the 15 record flops behind the new gate see a 65.6 ps clock slew
  at TT, against 60 ps (``slew/func/TT`` and ``slew/shift/TT``, 15 of 19,160
  pins). The wrapper's ICGx2 drives them. The stage now takes the kit's
  ICGx4 for the record's gate (commit 1361a62). A run of the stage with it
  ended with setup +20.7 ps at SS and hold +19.6 ps at FF on the new paths,
  and a sign-off run of the clocks, slack and parasitics checks on that
  layout (eco1b-clocks) is described below. The stronger gate passed the
  clocks check in eco1-clocks-1, eco1-clocks-2 and eco1-full-4 (above).
- goals: ``nets_rerouted`` is 2,489 against the goal of 1,748. The stage
  destroyed the wires of 1,211 nets, and sign-off counts every net whose wires
  differ from the start, so the detailed router's changes to neighbouring
  nets count as well. The goal was derived from the nets that the stage
  reroutes and did not allow for them. It stays as set, and the miss stands
  in ``signoff/pending``.

The own scripts on the ECO's top (``make -k own-checks`` with the outputs of
eco1-full-3) all passed:

.. code-block:: text

   scan shift tmb_top: PASS, 171 of 171 chains return the pattern at the traced length
   four-state tmb_top netlist: PASS, 0 unknown control outputs in 397 core and 44 APB cycles
   memory selects and BIST: PASS, 2 of 2 runs pass on both final netlists (bist, enables)
   flat timing SS: PASS, setup WNS 18.9 ps (TNS 0.0), hold WNS 20.7 ps (TNS 0.0), 0 unannotated drivers
   flat timing FF: PASS, setup WNS 266.1 ps (TNS 0.0), hold WNS 11.9 ps (TNS 0.0), 0 unannotated drivers
   SLVT share: PASS, tmb_tile 10.5%, tmb_top 12.1%, together 10.8% of cells (limit 28%)
   idle and partial power: PASS, idle 3.6% (limit 15%) and two tiles 29.6% (limit 35%) of full load
   scan chains: PASS, 16 tile chains and 43 top chains, 445 to 446 flops, spread 0.2% of the longest
   lockup timing SS: PASS, 2 lockup latches, setup +4230.1 ps, hold +5586.3 ps
   lockup timing FF: PASS, 2 lockup latches, setup +4536.7 ps, hold +5341.1 ps
   pin order tmb_top: PASS, 2364 ports on 2 edges

The handshake fanout adds no load: no net of the ``fwd_tvalid`` or
``rev_tvalid`` fanout is among the rerouted nets. Its worst path at SS
(``rev_tvalid`` to ``g_column[2].u_column.u_rev_slice.edge_data[173]``) reads
+23.2 ps, against +23.8 ps in run make-signoff-1, 0.6 ps less, which is
taken to come from the coupling of rerouted nets beside it. Its worst
``fwd_tvalid`` path reads +23.8 ps.

Earlier runs of the sign-off on the ECO's top: eco1-full-1 (stage of commit
b67e1cb) failed frozen, parasitics and lvs, and was stopped after lvs;
eco1-full-2 (commit 17adc77) failed parasitics on 47 nets at the new flops,
whose names the stage had written without the escaped bus index that the
start's registers have, and was stopped after that check.

Run eco1b-clocks (``--only clocks,slack,parasitics`` on the stage's layout
with the stronger gate, commit 1361a62, in its own ``--out``) passed
parasitics and slack. Its clocks check had not finished when the session
that ran it ended, and its result was lost with that machine.

4 Neighbouring Nets
===================

The ``nets_rerouted`` miss was looked into on the stage of commit 8557b13,
on the top rebuilt from the committed files on this machine. Sign-off counts
a net as rerouted where its wires differ from the start, and also each net
that is new or gone. The frozen and goals checks (run eco1-goals-1,
``--only frozen,goals``) gave 2,615 on the layout of the trial
eco1-trial-dt below. For the diagnosis the nets of each trial's layout were
compared with those of the start's DEF by a short script (not committed, and
not a check), which gave 2,616 on that layout. They split into:

- 747 new nets and 257 nets gone with the removed cones;
- 446 start nets whose pins changed, which the stage routes again;
- 1,166 start nets that the stage left alone and that the detailed router
  changed, 141 of them within 1 um of a new cell and 125 more than 20 um
  from one; their changed wire lies on M2 to M6 nearly evenly.

The first three alone make 1,450 nets, 298 under the goal. The last part
comes from the router's repair of its first pass: that pass leaves 467
violations (shorts and spacing, most on M2, at places where the log reads
"more nets than tracks" beside the new cells), and each repair pass rips up
the sound wires in the windows round them.

Trials on copies of the stage, each in a folder of its own and counted the
same way (``unlisted`` is the last part above, ``left`` the router's
violations at the end):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trial (script change, not committed)
     - Unlisted
     - Total
     - Left
   * - stage as committed (eco1-trial-a)
     - 1,168
     - 2,618
     - 0
   * - the untouched nets under ``set_dont_touch`` while routing (eco1-trial-dt)
     - 1,166
     - 2,616
     - 0
   * - the untouched nets as ``-first_nets`` of the router (eco1-trial-t)
     - 1,179
     - 2,629
     - 0
   * - new cells spread, at most 150 sites a 5.4 um bin (eco1-trial-b150)
     - 1,205
     - 2,644
     - 0
   * - global route ``-allow_congestion`` (eco1-trial-g1)
     - 1,168
     - 2,618
     - 0
   * - the same with ``-congestion_iterations 0`` (eco1-trial-g2)
     - 1,196
     - 2,640
     - 0
   * - ``-droute_end_iter 1`` (eco1-trial-tb)
     - 610
     - 2,056
     - 71
   * - ``-droute_end_iter 0`` (eco1-trial-e3)
     - 740
     - 2,248
     - 175
   * - ``-droute_end_iter 0`` and the router's mending step (eco1-trial-e1)
     - 763
     - 2,271
     - 81

Neither holding the sound wires (``set_dont_touch`` or ``-first_nets``) nor
spreading the new cells nor keeping the global router from moving the
neighbours' routes took the count down. Stopping the repair early does, but
leaves violations.

The router keeps wires whose net is marked fixed. With every held net fixed
(eco1-trial-fx) the first route left 152 violations, mostly shorts on M2
where the log reads "more nets than tracks", and the second route stopped
because pins of repair buffers under fixed wires could not be reached. The
stage therefore frees the held nets whose pins span a cell that the route
wires, and frees more, round by round, only where violations are left (step
7 of section 1). Trials of that routing:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trial (free held nets)
     - Unlisted
     - Total
     - Repair cells
   * - pins spanning all new cells grown by 1 um (eco1-trial-h1)
     - 889
     - 2,409
     - 380
   * - the same grown by 0.3 um (eco1-trial-h03)
     - 1,031
     - 2,571
     - 400
   * - pins spanning every cell on a net to wire, grown by 0.3 um
       (eco1-trial-h03b)
     - 1,697
     - 3,124
     - 287
   * - pins spanning the cells that the route places, grown by 0.3 um
       (eco1-trial-h03c)
     - 716
     - 2,256
     - 400
   * - the same, not grown (eco1-trial-h0, taken into the stage)
     - 563
     - 2,099
     - 396

The first route of that stage (commit fbed839) changed 239 held nets (1,029
before) and the route after the repair 324 more, 2,099 by the script against
1,748, of which 396 were the nets of the repair buffers. Release run
release-3 ended OPEN on that miss.

Two causes were then found in the layout of eco1-20. The new cones were hung
on the nets at the registers and ports, while the old cones had read the
same signals at the far ends of buffer chains of release 1.0 (the read path
sits some 200 um from the sequencer): 96 start buffers went with the old
cones, and the repair built long chains again, 237 slew and length buffers
in 154 nets, most of them along the same ways. And a held net was freed
where its pins spanned a new cell, though most such nets have no wire near
it; freed, a net is ripped up wherever the router works. Trials of the two
changes (step 3 and step 7 of section 1), counted the same way:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Trial
     - New
     - Gone
     - Changed
     - Total
   * - chains taken over, nets freed by pins spanning (eco1-trial-r1)
     - 697
     - 202
     - 1,345
     - 2,244
   * - nets freed by wires on M1 to M3 alone (eco1-trial-r3)
     - 757
     - 257
     - 770
     - 1,784
   * - both (eco1-trial-r2, taken into the stage as eco1-21)
     - 728
     - 202
     - 674
     - 1,604

Taking the chains over alone made the count worse, since the new cells then
sit in the crowded place round the read path and more held nets spanned them;
with wire-based freeing it took off 180 nets more. Of the 674 changed nets of
eco1-trial-r2, 404 are the stage's own (start nets whose pins changed) and
270 neighbours. Sign-off counts 1,600 on the same layout (run q_r2,
``--only frozen,goals`` on eco1-21, whose DEF is identical), against the goal
of 1,748, and frozen passes.

5 Not Done
==========

- The new and rebuilt paths' setup at SS is now the top's tightest: +20.5 ps
  in sign-off (eco1-full-6) and +23.2 ps in the stage, where pass 1's longer
  chains of eco1-20 had left +142.7 ps. The handshake fanout reads +21.2 ps.
- The route's last round frees every held net where violations remain; in
  eco1-21 it moved the wires of 86 clock nets (no pin or cell). Holding clock
  nets in the earlier rounds did not stop that (eco1-trial-hc: 81); a last
  round that frees a wider box instead of every net was not tried.
- The shift constraints name no chain length, so they were not changed.
