.. ============================================================================
.. 10_release_1_1.rst : release runs of 1.1, from a clean checkout
.. ============================================================================

============================
Run 10: Release Runs of 1.1
============================

Each release run is ``make signoff views SIGNOFF_FLAGS=--record`` in a new
clone of the release commit, with ``build/`` linked to a new, empty cache
folder, so that synthesis of both levels and of the patched copies, the 1.0
layouts, the ECO stage, every view and every sign-off run were made from the
committed files alone. Each level's ``signoff run --release`` was started on
the same build, with its own ``--out``, as soon as that level's sign-off
report was written. Run release-4 (commit f7440ca) is the release run of
1.1; the earlier run release-3 (commit fbed839), which ended OPEN on the
ECO's ``nets_rerouted`` goal, is kept in section 4.

1 Run release-4
===============

The run's verdicts, from its time-stamped logs:

.. code-block:: text

   03:49:15 SIGNOFF PASS tmb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   04:07:06 SIGNOFF PASS tmb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   04:07:06 end 2026-12-24T04:07:06Z rc=0
   05:19:49 SIGNOFF PASS tmb_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   05:53:57 power views: DONE, cells 306.0 mW at full load, idle 3.6%, two tiles 29.6%
   05:53:58 views manifest: DONE, 30 files at f7440ca (with local changes to tracked files)
   05:53:58 make-end 2026-12-24T05:53:58Z rc=0
   06:57:46 SIGNOFF PASS tmb_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   06:57:59 end 2026-12-24T06:57:59Z rc=0

The tile's sign-off run is signoff-tile-10 and its release run
release-tile-4; the ECO top's are eco1-full-6 and release-eco1-2. The local
change that the manifest names is ``runs/signoff.csv``, which the recording
runs rewrote with this run's figures; those rows are committed after the
run. The driver of this run records each command's own exit status
(``rc=``), which that of release-3 did not.

Release 1.1 is signed off at commit f7440ca: ``make signoff views`` ended
with exit status 0, both levels gave ``SIGNOFF PASS`` with every check run
(the ECO's [frozen] checks and its four goals among them), every own script
passed on the ECO's top, every view was built, and ``--release`` passed at
both levels (release-tile-4 and release-eco1-2, exit status 0). The top's
release run passed its record check (22 of 22 figures within 2% of
``runs/signoff.csv`` as this run rewrote it). The tag ``v1.1`` names commit
f7440ca.

1.1 Builds
----------

Both 1.0 layouts rebuilt to the bytes of release 1.0, and the ECO stage to
the bytes of the stage run eco1-21 and the trials eco1-trial-r2 and
eco1-trial-r4, made in other folders before the commit:

.. code-block:: text

   eb6b5d2e857100a5...  tmb_tile 6_final.gds (release 1.0)
   39adb5951873ed7e...  tmb_top 6_final.gds (release 1.0, the ECO's start)
   b80c9e4a83b9b33b...  tmb_top eco1/6_final.gds (release 1.1), equal to that of eco1-21
   fc66b15dbe3eb03c...  tmb_top eco1/6_final.def
   5e6d226ea483cb84...  tmb_top eco1/6_final.v

1.2 Stage Times
---------------

On 15 cores, with 8 threads for layout and sign-off, 4 for synthesis and 6
for each release run:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Start
     - Time
   * - Tile synthesis
     - 03:31:32
     - 37 s
   * - Tile floorplan to GDS, views
     - 03:32:09
     - 2 min 54 s
   * - signoff-tile-10
     - 03:35:03
     - 14 min 12 s
   * - release-tile-4, beside the top's build and sign-off
     - 03:49:32
     - 17 min 34 s
   * - Top synthesis, floorplan to merged GDS
     - 03:49:23
     - 7 min 29 s
   * - Patched copies' synthesis
     - 03:56:52
     - 26 s
   * - ECO stage and merged GDS
     - 03:57:18
     - 4 min 2 s
   * - eco1-full-6
     - 04:01:20
     - 78 min 29 s
   * - Own scripts (``make -k own-checks``), beside release-eco1-2
     - 05:20:03
     - 33 min 3 s
   * - Views (``make views``)
     - 05:53:06
     - 52 s
   * - ``make signoff views``
     - 03:31:32
     - 142 min 26 s
   * - release-eco1-2, beside the own scripts and views
     - 05:19:55
     - 98 min 4 s

1.3 Figures
-----------

The figures of the ECO's top in this run against those of the 1.0 top in
release-2 and of the ECO's top in release-3:

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - release-2 (1.0 top)
     - eco1-full-4 (release-3)
     - eco1-full-6 (release-4)
   * - setup at SS, hold at FF
     - +23.9 ps, +11.9 ps
     - +23.0 ps, +11.9 ps
     - +20.5 ps, +11.9 ps
   * - static drop, VDD and VSS
     - 1.43%, 1.58%
     - 1.43%, 1.58%
     - 1.43%, 1.58%
   * - power at full load (TT)
     - 362.3 mW
     - 362.3 mW
     - 362.4 mW
   * - clock slew, worst
     - -
     - 46.0 ps
     - 52.7 ps (limit 60 ps)
   * - placed cells
     - 112,808
     - 113,384
     - 113,334
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
     - 100%, 99.7%
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - sequence time
     - 16,467 cycles
     - 16,467 cycles
     - 16,467 cycles
   * - cells added, removed, resized, moved (goals 2,622, 1,748, -, 0)
     - -
     - 833, 257, 0, 0
     - 728, 202, 0, 0
   * - nets routed again (goal 1,748)
     - -
     - 2,099 (missed)
     - 1,600
   * - DRC, LVS, equivalence, frozen, clocks
     - passed, passed, -, -, passed
     - passed (all five)
     - passed (all five)

The tile's figures equal those of release 1.0 (setup +31.2 ps, hold +16.7 ps,
drop 0.19% and 0.20%, 34.6 mW, mutants 29 of 30 and 20 of 20).

The worst setup path at SS is now a rebuilt path of the read answer,
``u_ckpt_store.staging_full`` to ``u_regs.u_cdc.b_hold[0]`` (+20.5 ps). New
paths in the sign-off timing of eco1-full-6 (its per-endpoint slack tables,
functional mode), against those in the stage's own timing (run eco1-21):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoints
     - eco1-full-6, SS and FF
     - eco1-21, SS and FF
   * - setup, the 17 new flops and the gate
     - +39.6 ps (``u_sequencer.tlast_beat[7]`` from
       ``u_sequencer.fwd_position[1]``), +355.4 ps
     - +23.2 ps, +352.3 ps (new and rebuilt)
   * - setup, new and rebuilt registers
     - +20.5 ps (``u_regs.u_cdc.b_hold[0]``), +355.4 ps
     -
   * - hold, the 17 new flops and the gate
     - +70.0 ps, +26.5 ps (``u_sequencer.rev_last_q/SI``)
     - +50.6 ps, +19.6 ps (new and rebuilt)
   * - hold, new and rebuilt registers
     - +49.1 ps, +18.6 ps (``u_regs.u_cdc.b_hold[3]/SI``)
     -

The handshake fanout gained no load: a short diagnosis script (not
committed, not a check) traced the combinational fanout of ``fwd_tvalid``
and ``rev_tvalid`` in the ECO's final DEF, 5,347 nets up to registers and
macros; none has a new pin, and two (``net24195`` and ``net54197``) have
wires that the router moved. Its worst paths at SS read +21.9 ps from
``fwd_tvalid`` and +21.2 ps from ``rev_tvalid``, against +23.6 ps and
+23.0 ps in release-3 and +23.8 ps in release 1.0. Neither moved net lies on
those paths. The same script found 86 clock nets of the start whose wires
(not pins) the router moved, the root's branches ``clknet_1_0_0_core_clk``
to ``clknet_3_0_0_core_clk`` among them, mostly in the route's last round,
which frees every net; the launch of the reference pin of the ports' input
delays moved with them. The 1.8 ps are taken to come from there, which was
not analysed further (section 3).

The own scripts on the ECO's top:

.. code-block:: text

   05:20:09 scan shift tmb_tile: PASS, 16 of 16 chains return the pattern at the traced length
   05:20:27 scan shift tmb_top: PASS, 171 of 171 chains return the pattern at the traced length
   05:20:27 four-state tmb_top RTL: PASS, 0 unknown control outputs in 397 core and 44 APB cycles
   05:20:30 four-state tmb_top netlist: PASS, 0 unknown control outputs in 397 core and 44 APB cycles
   05:21:09 memory selects and BIST: PASS, 2 of 2 runs pass on both final netlists (bist, enables)
   05:22:06 flat timing SS: PASS, setup WNS 17.1 ps (TNS 0.0), hold WNS 19.8 ps (TNS 0.0), 0 unannotated drivers
   05:23:00 flat timing FF: PASS, setup WNS 265.4 ps (TNS 0.0), hold WNS 11.9 ps (TNS 0.0), 0 unannotated drivers
   05:23:09 SLVT share: PASS, tmb_tile 10.5%, tmb_top 12.1%, together 10.8% of cells (limit 28%)
   05:50:29 idle and partial power: PASS, idle 3.6% (limit 15%) and two tiles 29.6% (limit 35%) of full load; standard cells 11.036, 90.477 and 306.029 mW
   05:50:39 scan chains: PASS, 16 tile chains and 43 top chains, 445 to 446 flops, spread 0.2% of the longest, 128 top ports through 8 tiles
   05:52:53 lockup timing SS: PASS, 2 lockup latches, setup +4212.5 ps, hold +5595.4 ps
   05:53:05 lockup timing FF: PASS, 2 lockup latches, setup +4529.5 ps, hold +5351.8 ps
   05:53:06 pin order tmb_top: PASS, 2364 ports on 2 edges

1.4 Views
---------

``make views`` wrote 30 files into ``build/views/``: the tile's views of
release 1.0 and the ECO top's GDS, netlist, SPEF, LEF, Liberty at three
corners and resolved constraints. The top's LEF is byte-identical to that of
release 1.0 (375551207c9c...), as the pins and outline are frozen. The power
summary of the views:

.. code-block:: text

   tmb_tile   PASS         34.56       0.00 VDD 0.192 % (at most 0.6), ...; VSS 0.20471 % (at most 0.6), ...
   tmb_top    PASS        362.35     330.02 VDD 1.4344 % (at most 1.8), ...; VSS 1.5763 % (at most 1.8), ...

The entries of the top's GDS, netlist and timing views in the manifest:

.. code-block:: text

      243185534  b80c9e4a83b9b33bd7d91a9009b2edd2aca3aed71de77757968706b6d432e88f  tmb_top.gds
         372781  375551207c9cbc79095cdc097ea9844e977424ab565b69071d6450477ff25e2c  tmb_top.lef
       13110800  5e6d226ea483cb840195f99a01c5053f9fa1b0c12b45bb2b45bf01993d931a8c  tmb_top.v
        6334560  5c20bf943d733a70e87cb4f11c1d61e19ff26c1cc12aa5b93a5cacab04ad4b6d  tmb_top_fast.lib
        6423047  3ab364a131ec7059c4184ecdd09955a80a8cd7530903e2ba8db8a11c62424258  tmb_top_slow.lib
        6438173  655a2d1bb39abbb7a2b97b83fecb018ae42d2f4fdd46b481e328c62f7749b524  tmb_top_typical.lib

Each of the tile's views is written in a session of its own corner, with
only that corner's libraries read and without port driving cells: the
tile's fast view gives a clock-to-output of 173.6 ps on its first register
output arc, against 317.4 ps in the slow view.

2 CI
====

After the release run, CI gave the two tops' bench, coverage and mutant runs
6 threads each and the tile branch 3 (commit 0ae9ed7), since at 4 threads
each the tops' mutants had been the longest branch (1,237 s) while the tile
branch ended after about 7 minutes (section 4.5). ``.ci/run`` on a clean
clone of commit 0ae9ed7 with an empty ``HOME``, with nothing else running,
then passed in 1,019 s (17 min), under the aim of about 20 minutes: the tile
branch ended after about 12 minutes, and the tops' mutant runs took 849 s and
1,016 s. The ECO stage itself is not in CI.

3 Not Done or Open
==================

- The ECO's route frees every net in its last round where violations
  remain, and so moved the wires of 270 start nets that it had not changed
  otherwise, 86 clock nets among them (wires only; no clock pin or cell
  changed, and the clocks check passed with a worst slew of 52.7 ps). Holding
  the clock nets in the freeing rounds (trial eco1-trial-hc, not committed)
  left 81 of them moved, since the last round still freed them; a last round
  that frees a wider box instead of every net was not tried.
- The handshake fanout's worst setup path at SS is +21.2 ps (+23.0 ps in
  release-3, +23.8 ps in release 1.0), with no load added; the top's worst
  path is now a rebuilt read-answer path at +20.5 ps.
- The own flat timing reads +17.1 ps of setup at SS (+19.2 ps in release-3).

4 Run release-3
===============

This section is the record of release-3 as it was made. Its one miss, the
ECO's ``nets_rerouted`` goal, was met by the stage of commit fa970d8, which
run release-4 (section 1) signed off.

Run release-3 is ``make signoff views SIGNOFF_FLAGS=--record`` in a new clone
of commit fbed839, with ``build/`` linked to a new, empty cache folder, so
that synthesis of both levels and of the patched copies, the 1.0 layouts,
the ECO stage, every view and every sign-off run were made from the
committed files alone. Each level's ``signoff run --release`` was started on
the same build, with its own ``--out``, as soon as that level's sign-off
report was written. The run's verdicts:

.. code-block:: text

   23:19:52 SIGNOFF PASS tmb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   23:37:39 SIGNOFF PASS tmb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   00:44:06 SIGNOFF OPEN tmb_top_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
   01:17:23 power views: DONE, cells 306.0 mW at full load, idle 3.6%, two tiles 29.6%
   01:17:24 views manifest: DONE, 30 files at fbed839 (with local changes to tracked files)
   01:17:24 make-end 2026-12-24T01:17:24Z rc=0
   02:18:30 SIGNOFF FAIL tmb_top_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The tile's sign-off run is signoff-tile-9 and its release run release-tile-3.
The ECO top's are eco1-full-4 and release-eco1-1. The local change that the
manifest names is ``runs/signoff.csv``, which the recording runs rewrote with
this run's figures; those rows are committed after the run.

The release run of the ECO's top (release-eco1-1) failed only on the goal,
since the release bars allow nothing open; every other check passed, the
record check among them (22 of 22 figures within 2% of ``runs/signoff.csv``
as this run rewrote it). The exit statuses of the commands were not recorded: the ``rc=`` fields
of the run's driver lines report the status of the ``date`` call on the same
line, not that of make or the sign-off command, so this record takes the
verdict lines. ``make signoff views`` reached its last step, the views
manifest, which it reaches only after every earlier step succeeded.

Release 1.1 is therefore not signed off. The ECO top's one open item is its
own goal ``nets_rerouted``: 2,099 against 1,748 (``runs/09_eco1.rst``,
section 4). Every other check of both levels passed, every own script passed
on the ECO's top and every view was built. No tag ``v1.1`` was made.

4.1 Builds
----------

Both 1.0 layouts rebuilt to the bytes of release 1.0, and the ECO stage to
the bytes of the stage run eco1-20 made in another folder before the commit:

.. code-block:: text

   eb6b5d2e857100a5...  tmb_tile 6_final.gds (release 1.0)
   39adb5951873ed7e...  tmb_top 6_final.gds (release 1.0, the ECO's start)
   92d0175f9091d68c...  tmb_top eco1/6_final.gds (release 1.1)
   cdc5d3a491151476...  tmb_top eco1/6_final.def
   3aed58b7686585b8...  tmb_top eco1/6_final.v

4.2 Stage Times
---------------

The times below are read from the time-stamped logs of the run, on 15 cores
with 8 threads for layout and sign-off, 4 for synthesis and 6 for each
release run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Start
     - Time
   * - Tile synthesis
     - 23:02:59
     - 39 s
   * - Tile floorplan to GDS, views
     - 23:03:38
     - 2 min 39 s
   * - signoff-tile-9
     - 23:06:17
     - 13 min 35 s
   * - release-tile-3, beside the top's build and sign-off
     - 23:19:59
     - 17 min 47 s
   * - Top synthesis, floorplan to merged GDS
     - 23:20:00
     - 7 min 12 s
   * - Patched copies' synthesis
     - 23:27:12
     - 33 s
   * - ECO stage and merged GDS
     - 23:27:45
     - 2 min 26 s
   * - eco1-full-4
     - 23:30:11
     - 73 min 55 s
   * - Own scripts (``make -k own-checks``), beside release-eco1-1
     - 00:44:19
     - 33 min 2 s
   * - Views (``make views``)
     - 01:16:36
     - 48 s
   * - ``make signoff views``
     - 23:02:59
     - 134 min 25 s
   * - release-eco1-1, beside the own scripts and views
     - 00:44:21
     - 94 min 22 s

4.3 Figures
-----------

The figures of the ECO's top in this run are set against those of the 1.0
top in release-2 and of the ECO's earlier whole run eco1-full-3 (stage before
the fixed-neighbour routing) in the following table.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - release-2 (1.0 top)
     - eco1-full-3
     - eco1-full-4
   * - setup at SS, hold at FF
     - +23.9 ps, +11.9 ps
     - +23.3 ps, +11.9 ps
     - +23.0 ps, +11.9 ps
   * - static drop, VDD and VSS
     - 1.43%, 1.58%
     - 1.58% (VSS)
     - 1.43%, 1.58%
   * - power at full load (TT)
     - 362.3 mW
     - 362.3 mW
     - 362.3 mW
   * - clock slew, worst
     - -
     - 65.6 ps at the record flops (failed)
     - 46.0 ps (passed)
   * - placed cells
     - 112,808
     - -
     - 113,384
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
     - 100%, 99.7%
   * - mutants, all and control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - sequence time
     - 16,467 cycles
     - 16,467 cycles
     - 16,467 cycles
   * - cells added, removed, resized, moved
     - -
     - 765, 257, 0, 0
     - 833, 257, 0, 0
   * - nets routed again (goal 1,748)
     - -
     - 2,489
     - 2,099
   * - DRC, LVS, equivalence, frozen
     - passed, passed, -, -
     - passed, passed, passed, passed
     - passed, passed, passed, passed

The tile's figures equal those of release 1.0 (setup +31.2 ps, hold +16.7 ps,
drop 0.19% and 0.20%, 34.6 mW, mutants 29 of 30 and 20 of 20).

The own scripts on the ECO's top:

.. code-block:: text

   00:44:25 scan shift tmb_tile: PASS, 16 of 16 chains return the pattern at the traced length
   00:44:39 scan shift tmb_top: PASS, 171 of 171 chains return the pattern at the traced length
   00:44:42 four-state tmb_top netlist: PASS, 0 unknown control outputs in 397 core and 44 APB cycles
   00:45:09 memory selects and BIST: PASS, 2 of 2 runs pass on both final netlists (bist, enables)
   00:45:59 flat timing SS: PASS, setup WNS 19.2 ps (TNS 0.0), hold WNS 21.7 ps (TNS 0.0), 0 unannotated drivers
   00:46:46 flat timing FF: PASS, setup WNS 265.8 ps (TNS 0.0), hold WNS 11.9 ps (TNS 0.0), 0 unannotated drivers
   00:46:51 SLVT share: PASS, tmb_tile 10.5%, tmb_top 12.1%, together 10.8% of cells (limit 28%)
   01:14:36 idle and partial power: PASS, idle 3.6% (limit 15%) and two tiles 29.6% (limit 35%) of full load
   01:14:44 scan chains: PASS, 16 tile chains and 43 top chains, 445 to 446 flops, spread 0.2% of the longest
   01:16:27 lockup timing SS: PASS, 2 lockup latches, setup +4229.1 ps, hold +5585.3 ps
   01:16:35 lockup timing FF: PASS, 2 lockup latches, setup +4537.8 ps, hold +5341.3 ps
   01:16:36 pin order tmb_top: PASS, 2364 ports on 2 edges

New paths in the sign-off timing of eco1-full-4 (its per-endpoint slack
tables, functional mode), against those in the stage's own timing (run
eco1-20):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoints
     - eco1-full-4, SS and FF
     - eco1-20, SS and FF
   * - setup, the 17 new flops and the gate
     - +152.9 ps, +363.6 ps (``u_sequencer.fwd_last_q`` from ``fwd_tlast``)
     - +142.7 ps, +360.5 ps (new and rebuilt)
   * - setup, new and rebuilt registers
     - +152.9 ps, +363.6 ps
     -
   * - hold, the 17 new flops and the gate
     - +73.5 ps, +28.1 ps (``u_sequencer.rev_last_q/SI``)
     - +50.6 ps, +19.6 ps (new and rebuilt)
   * - hold, new and rebuilt registers
     - +49.1 ps, +18.7 ps (``u_regs.u_cdc.b_hold[3]/SI``)
     -

The handshake fanout gained no load: its worst paths at SS read +23.6 ps
from ``fwd_tvalid`` and +23.0 ps from ``rev_tvalid`` (the top's worst path),
against +23.8 ps in release 1.0. A short diagnosis script (not committed,
not a check) traced the combinational fanout of both ports in the ECO's
final DEF, 5,347 nets up to registers and macros, and found none whose wires
differ from the start. The 0.8 ps are taken to come from the coupling of
rerouted nets beside it, which was not analysed further.

4.4 Views
---------

``make views`` wrote 30 files into ``build/views/``: the tile's views of
release 1.0 (byte-identical to those of release-2) and the ECO top's GDS,
netlist, SPEF, LEF, Liberty at three corners and resolved constraints. The
top's LEF is byte-identical to that of release 1.0 (375551207c9c...), as the
pins and outline are frozen. The power summary of the views names the ECO
top's verdict and its open item:

.. code-block:: text

   tmb_top    OPEN        362.34     330.02 VDD 1.4344 % (at most 1.8), ...; VSS 1.5763 % (at most 1.8), ...
   tmb_top_eco1 is not signed off: its sign-off run ended OPEN, with these items on the pending list:
     goals/nets_rerouted: 2099 (at most 1748)

The entries of the top's GDS, netlist and timing views in the manifest:

.. code-block:: text

      243603038  92d0175f9091d68c633bfe6c47d04644b7954ff42821e57f213993b4ef82c594  tmb_top.gds
         372781  375551207c9cbc79095cdc097ea9844e977424ab565b69071d6450477ff25e2c  tmb_top.lef
       13115053  3aed58b7686585b83fe36051784a02cc20773d3e85b58a18a5ad599dc2c3b73d  tmb_top.v
        6326000  751b7015ee88e9822ac4d85115d2c4b9696e09076132b22375921ba6bd1a3cf1  tmb_top_fast.lib
        6418603  d4ccd219d20631888eea5fea15ac8a9563fbd9810c14ddf8f6b56d28d2c14278  tmb_top_slow.lib
        6441275  d6ebeebdd504cd8e21fa927036148cdaabeb15e985c9721e7f966c2b72aaad02  tmb_top_typical.lib

4.5 CI at that run
------------------

``.ci/run`` on a clean clone of commit 1542192 with an empty ``HOME``, with
nothing else running on the machine, passed in 1,241 s (20 min 41 s), against
the aim of about 20 minutes. Its longest branch is the mutant runs of the
1.0 top and of the ECO's patched copies, side by side with 4 threads each.
Two earlier runs with other work beside them took 1,274 s (1361a62) and
1,347 s (8557b13).

4.6 Open at That Run
--------------------

- ``nets_rerouted`` of the ECO's top is 2,099 against its goal of 1,748, so
  ``make signoff`` ends OPEN at ``tmb_top_eco1`` and its release run fails;
  the row stands in ``signoff/pending``.
- Release 1.1 is not tagged.
- CI takes 41 s over the aim of about 20 minutes.
