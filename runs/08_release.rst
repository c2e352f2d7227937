.. ============================================================================
.. 08_release.rst : release 1.0, signed off and views built from clean
.. ============================================================================

=====================
Run 08: Release 1.0
=====================

Run release-2 is ``make signoff views SIGNOFF_FLAGS=--record`` in a new clone
of commit cbdee82, with ``build/`` linked to a new, empty cache folder, so
that synthesis, both layouts, every view and every sign-off run were made
from the committed files alone. Each level's ``signoff run --release`` was
started on the same build, with its own ``--out``, as soon as that level's
sign-off report was written. Both levels gave ``SIGNOFF PASS`` in both runs,
every own script passed and every view was built:

.. code-block:: text

   08:18:57 SIGNOFF PASS tmb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   08:31:26 SIGNOFF PASS tmb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   09:22:06 SIGNOFF PASS tmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   09:46:42 views manifest: DONE, 30 files at cbdee82 (clean)
   make-end 2026-12-23T09:46:42Z rc=0 seconds=6078
   10:39:06 SIGNOFF PASS tmb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's sign-off run is signoff-tile-8 and its release run release-tile-2.
The top's are signoff-top-9 and release-top-1. The figures are in
``runs/signoff.csv``, which the recording runs left unchanged, because every
figure equals that of the runs before.

1 Verdicts
==========

The verdict of every check in the run is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Check
     - Verdict
     - Figure
   * - signoff-tile-8
     - SIGNOFF PASS
     - setup +31.2 ps, hold +16.7 ps, drop 0.19% and 0.20%, 34.6 mW
   * - release-tile-2
     - SIGNOFF PASS
     - release bars, nothing open, record 16 of 16
   * - signoff-top-9
     - SIGNOFF PASS
     - setup +23.9 ps, hold +11.9 ps, drop 1.43% and 1.58%, 362.3 mW
   * - release-top-1
     - SIGNOFF PASS
     - release bars, nothing open, record 22 of 22
   * - Scan shift
     - PASS
     - 16 of 16 tile chains, 171 of 171 top chains
   * - Four-state, RTL and netlists
     - PASS
     - 0 unknown control outputs in 397 core and 44 APB cycles
   * - Memory selects, BIST
     - PASS
     - ``bist`` and ``enables`` on both final netlists
   * - Flat timing, SS
     - PASS
     - setup +19.2 ps, hold +20.0 ps
   * - Flat timing, FF
     - PASS
     - setup +266.0 ps, hold +11.9 ps
   * - SLVT share
     - PASS
     - tile 10.5%, top 12.1%, together 10.8%
   * - Idle, two-tile power
     - PASS
     - 3.6% and 29.6% of full load (305.934 mW of cells)
   * - Scan chains
     - PASS
     - 445 to 446 flops, spread 0.2%
   * - Lockup timing, SS
     - PASS
     - setup +4231.5 ps, hold +5585.3 ps
   * - Lockup timing, FF
     - PASS
     - setup +4538.0 ps, hold +5339.9 ps
   * - Pin order
     - PASS
     - tile 630 ports, top 2364 ports, on 2 edges each
   * - Power views
     - DONE
     - summary written from the reports of the same GDS

The layout reports and the worst-path reports, which are not judged, gave the
same lines as in make-signoff-2.

2 Stage Times
=============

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
     - 08:05:24
     - 28 s
   * - Tile floorplan to GDS
     - 08:05:52
     - 2 min 13 s
   * - Tile views, three corners
     - 08:08:05
     - 16 s
   * - signoff-tile-8
     - 08:08:21
     - 10 min 36 s
   * - release-tile-2, beside the top's build and sign-off
     - 08:19:24
     - 12 min 8 s
   * - Top synthesis
     - 08:19:03
     - 21 s
   * - Top floorplan to routing
     - 08:19:24
     - 3 min 4 s
   * - Top final stage and merged GDS
     - 08:22:28
     - 1 min 9 s
   * - signoff-top-9
     - 08:23:37
     - 58 min 29 s
   * - Own scripts (``make -k own-checks``)
     - 09:22:17
     - 23 min 41 s
   * - release-top-1, beside the own scripts and views
     - 09:22:24
     - 76 min 53 s
   * - Views (``make views``)
     - 09:45:58
     - 44 s
   * - ``make signoff views``
     - 08:05:24
     - 101 min 18 s
   * - Whole run with both release runs
     - 08:05:24
     - 153 min 53 s


3 Figures Against the Closure Run
=================================

The figures of the release build are set against those of the closure run
make-signoff-2 at 8d30be8 in the following table. Every figure is equal, and
so are the GDS of both levels.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - make-signoff-2
     - release-2
     - Limit
   * - Tile setup at SS, hold
     - +31.2 ps, +16.7 ps
     - +31.2 ps, +16.7 ps
     - 0
   * - Top setup at SS, hold
     - +23.9 ps, +11.9 ps
     - +23.9 ps, +11.9 ps
     - 0
   * - Tile drop, VDD and VSS
     - 0.19%, 0.20%
     - 0.19%, 0.20%
     - 0.6%
   * - Top drop, VDD and VSS
     - 1.43%, 1.58%
     - 1.43%, 1.58%
     - 1.8%
   * - Power at TT, tile and top
     - 34.6 mW, 362.3 mW
     - 34.6 mW, 362.3 mW
     - none
   * - Die area, tile and top
     - 14,577 um2, 207,914 um2
     - 14,577 um2, 207,914 um2
     - 14,600 um2, 208,000 um2
   * - Placed cells, tile and top
     - 61,995, 112,808
     - 61,995, 112,808
     - none
   * - Mutants, tile
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 26 of 30, 14 of 20
   * - Mutants, top
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 26 of 30, 14 of 20
   * - Sequence time
     - 16,467 cycles
     - 16,467 cycles
     - about 17,000
   * - Flat SS setup, FF hold
     - +19.2 ps, +11.9 ps
     - +19.2 ps, +11.9 ps
     - 0
   * - Idle and two-tile power
     - 3.6%, 29.6%
     - 3.6%, 29.6%
     - 15%, 35%
   * - Tile GDS sha256
     - eb6b5d2e857100a5...
     - eb6b5d2e857100a5...
     - none
   * - Top GDS sha256
     - 39adb5951873ed7e...
     - 39adb5951873ed7e...
     - none

Of all figures in both sign-off reports, only ``rtl_simulation_s``, the
bench's run time, differs between the two runs. The layout reports and the
scan chain report of the own scripts are byte-identical.

4 Views
=======

``make views`` wrote 30 files into ``build/views/``, which are described in
the Integration Notes, section 12. The manifest's head and the entries of
the GDS, netlists and timing views are given below.

.. code-block:: text

   commit cbdee82f43a82a44b2870205772711152dd4d6d7 (clean)

          bytes  sha256                                                            file
       75691296  eb6b5d2e857100a5f8e572e590cb31f72b8738d970845399a1ee33e05509b824  tmb_tile.gds
         101561  bf685a4d8039d76cc3f1dc4a216550f57bb89a4665880f6ed588f9eb3dbea920  tmb_tile.lef
        7746680  5e408f70e816d0b7ecf84ab398fe37d8d6f585ecfcb137cffbc9c262aa8ca1e4  tmb_tile.v
        1763730  2925b1a649bb3745de608f1055f9e8ce8df55a5f50b6de5724c215d232fce1e7  tmb_tile_fast.lib
        1692677  8f2b9fe5591082f7be745b901cd7e20cd991271a7fa8e1683c5add528c5659e2  tmb_tile_slow.lib
        1771141  1bf9e84a56830e3c4be4bd72d55086b91d0655c5658a95eb361d203aaf8221cb  tmb_tile_typical.lib
      241757906  39adb5951873ed7e9be135a64d89c0f0d8e7ddfdbdc387b52eceb9f247b0cc9e  tmb_top.gds
         372781  375551207c9cbc79095cdc097ea9844e977424ab565b69071d6450477ff25e2c  tmb_top.lef
       13050968  d3c50205d3759ed7dd9b104bb5600994742879915bee36cad7f4f5c9293a176c  tmb_top.v
        6327415  a3df1717a3fa7fc51f8dae1cfaaf4e69735324ba7ef49ed72341bdec4f30a314  tmb_top_fast.lib
        6416564  6b2d7830c162d28edb720df1b4aec379763be67f4857603d77b21ad4fef4feae  tmb_top_slow.lib
        6443583  28f6b42e4de0e7993e0b3f8ec07dfa194fc3101184569c4dc60f7fc730b53712  tmb_top_typical.lib

The top's Liberty views differ by corner as they must: the clock-to-output of
``irq`` is 779 ps at slow, 566 ps at typical and 446 ps at fast, each with the
top's own tree.

The pin order of both levels passed against the interface, and the power
summary matched the own power check of the same run:

.. code-block:: text

   09:46:40 pin order tmb_tile: PASS, 630 ports on 2 edges
   09:46:41 pin order tmb_top: PASS, 2364 ports on 2 edges
   09:46:41 power views: DONE, cells 305.9 mW at full load, idle 3.6%, two tiles 29.6%

The make log holds two sign-off runs, one a level, so the views step signed
nothing off again. The layout pictures in the README, drawn from this
build's final DEFs with ``flow/scripts/save_picture.tcl``, are byte-identical
to the committed ones.

5 First Release Build
=====================

The first release build, release-1 at commit b7cb907, was stopped after
its own scripts had passed. Its sign-off runs had passed at both levels with
the figures above, and its tile release run had passed as well. The views
step then started a second sign-off of both levels. The top's views took
their routed database as a file target with the flow's finish stage as its
recipe, and the tile's LEF, a target without a recipe, counts as newer than
anything once its Liberty view is remade, so the finish stage ran again.
That stage merges the GDS again at every call, which gave the same bytes and
a new date, and the views step signed off again every level whose report was
older than its GDS. Commit 05e979d makes the top's views and the resolved
constraints follow content stamps of the routed databases, gives both LEF
targets an empty recipe, and signs a level off again only when its report
did not pass on the GDS that the build holds. A ``make views`` on the first
build's folder, with the fixed Makefile, then wrote every view in 70 s
without a sign-off run.

6 The README as a New User
==========================

The README's commands were run on clean clones with an empty ``HOME``.
``make units`` passed its 15 runs and ``make proofs`` passed both proofs
(24 s and 25 s) at commit 4e7f65c. ``.ci/run`` passed in 819 s at the same
commit. ``make signoff views`` is this run. ``make help`` lists the
targets.

7 Not Run or Open
=================

- CI was run at e181f6b, the release commit with the tools' step table,
  where ``.ci/run`` passed in 786 s on a clean clone with an empty ``HOME``.
  The commits after it change only documents and run records.
- The SRAM views are typical only, and the SRAM cells in the top's GDS are
  empty, as the Integration Notes, section 13 give.
- The sign-off command's mutant counts at the top stay at 28 of 30 and 15 of
  20, with each survivor covered as the Verification document, section 6
  gives.
