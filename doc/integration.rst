.. ============================================================================
.. integration.rst : integrating the engine into the accelerator
.. ============================================================================

===================
Integration Notes
===================

1 Design
========

The engine runs the reverse-time pass of the token-shifted key-value
recurrence for one HBM stack of the training accelerator. The accelerator
carries eight copies, one beside each stack's network port. Each copy is one
hard macro, ``tmb_top``, built in ASAP7 for a 900 MHz core clock. It holds the
three input streams, the gradient output stream, the sequencer, the APB3
registers, four 256x128 checkpoint SRAMs and sixteen 256x64 bank SRAMs, and it
contains eight copies of the hardened, logic-only tile ``tmb_tile``.

The function is specified in Time-Mixing Recurrence Backward Engine, and the
ports, streams and registers in Interface of the Engine. These notes give
what chip integration needs, with the figures of release 1.0, and section 14
gives the releases and what each changes. The macro has one supply pair, two
clocks, two resets and no power switches.

2 Outline and Pins
==================

2.1 Outline
-----------

The outline of each level is given in the following table. The die-area
ceilings are those of Time-Mixing Recurrence Backward Engine, section 9.1.

.. list-table::
   :header-rows: 1
   :widths: 16 26 18 18 22

   * - Level
     - Die
     - Die area
     - Ceiling
     - Core margin
   * - ``tmb_tile``
     - 92.448 x 157.68 um
     - 14,577 um2
     - 14,600 um2
     - 1.08 um
   * - ``tmb_top``
     - 557.604 x 372.87 um
     - 207,914 um2
     - 208,000 um2
     - 2.16 um

The tiles stand in four columns and two rows. Column i, counted from the
west, holds tile i in the south row and tile i + 4 in the north row, with the
tile's bank pair east of it. The four checkpoint SRAMs stand in a block at
the west end, above the sequencer and the APB registers.

2.2 Pins
--------

The pin sides are given in the following table. The order of every pin is
given in Interface of the Engine, section 2.1 for the top and section 7.1 for
the tile.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - Level
     - Edge
     - Layer
     - Pins
   * - ``tmb_top``
     - south
     - M5
     - the four streams in the interface's lane order with channel 0 at the
       west end, the checkpoint stream at the west end, lanes 4i to 4i + 3
       of fwd, rev and grad under column i, and the stream handshakes between
       columns 1 and 2
   * - ``tmb_top``
     - west
     - M4
     - clocks and resets, APB, ``irq``, ``test_mode``, ``scan_en``, then
       ``scan_in`` and ``scan_out`` in chain order
   * - ``tmb_top``
     - supply
     - M9
     - VDD and VSS straps of the bump mesh (section 3.2)
   * - ``tmb_tile``
     - south
     - M5
     - scan, control and recompute pins west of ``core_clk``, gradient input
       and results east of it
   * - ``tmb_tile``
     - east
     - M4
     - bank pins, each level with its SRAM pin
   * - ``tmb_tile``
     - supply
     - M6
     - VDD and VSS straps of the tile's grid

The network interface's router is adjacent to the south edge, so the stream
budgets of section 5 assume short wires outside the engine.

2.3 Routing layers
------------------

The layers of each level are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Level
     - Signals
     - Supply
   * - ``tmb_tile``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps
   * - ``tmb_top``
     - M1 to M7, with M7 over the tiles to the north row
     - M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh

M8 and M9 carry power only. The abstract of each level blocks every layer
that the level occupies, so the chip routes no signal over the macro.

3 Supply
========

3.1 Bumps
---------

The engine has one supply pair, VDD and VSS, with no power switches. The
supply enters from VDD and VSS bumps in a 50 um checkerboard over the whole
macro, and the chip's bump plan must continue this grid over the engine's
outline with the same origin, pitch and nets. The grid is given in the
following table, in coordinates from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Pitch
     - 50 um in x and y
   * - First bump, column 0 and row 0
     - (28.802, 11.435) um, VDD
   * - Net
     - VDD where column plus row is even, VSS where it is odd
   * - Pad
     - 16 um
   * - Bumps over the macro
     - 11 columns by 8 rows, 44 VDD and 44 VSS

``make bumps`` writes these bumps as the sign-off's supply sources, one point
every 4 um along each M9 strap under a pad.

3.2 Supply mesh
---------------

The bumps land on the top's M8 and M9 mesh, which is given in the following
table (Time-Mixing Recurrence Backward Engine, section 9.3). Each strap pair
is one VDD and one VSS strap.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 24 24

   * - Layer
     - Direction
     - Width
     - Pair pitch
     - VDD strap
     - VSS strap
   * - M9
     - north to south
     - 2 um
     - 6.25 um
     - 1.5625 um west of each bump column's centre
     - 1.5625 um east of it
   * - M8
     - east to west
     - 2 um
     - 6.25 um
     - 1.5625 um south of each bump row's centre
     - 1.5625 um north of it

The bump pitch is eight pair pitches, so each 16 um pad covers three straps
of its own net. The M9 straps are the macro's supply pins. Below the mesh,
M7 straps over the whole die join the tiles' M6 supply pins, and M5 straps
pass over the SRAMs' M4 rails.

3.3 Static drop
---------------

The IR limit is 3% per rail at 1.25 times full-load power, which is 2.4% at
full-load power. The drops of the two levels add, so the budget is shared as
1.8% for the top and 0.6% for the tile. The chip's own drop to the bumps is
outside this budget. The static drop at full load in run release-2 at cbdee82
(sign-off runs signoff-tile-8 and signoff-top-9, typical corner,
0.70 V) is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - VDD
     - VSS
     - Budget
   * - ``tmb_tile``
     - 0.19%
     - 0.20%
     - 0.6%
   * - ``tmb_top``
     - 1.43%
     - 1.58%
     - 1.8%
   * - Both levels added
     - 1.62%
     - 1.78%
     - 2.4%

The worst point of both rails lies in ``u_tile6``. Each SRAM is taken at
2.5 mW when accessed every cycle.

4 Clocks
========

4.1 Clocks and modes
--------------------

The engine needs two clocks, listed in the following table. The modes are
``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both high).

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - func
     - shift
     - Source
   * - ``core_clk``
     - 1.111 ns
     - 10 ns
     - one eighth of the 7.2 Gb/s HBM3E pin rate, shared with the network
       interface so that the streams are synchronous
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - the chip's APB clock, asynchronous to ``core_clk``, at least 20 MHz
       (Interface of the Engine, section 4)

Both modes have 30 ps setup and 8 ps hold uncertainty and 5% on-chip
variation on cells and wires, and 10% on the SRAMs. The slow corner is SS at
0.63 V and 100 C, the typical corner TT at 0.70 V and 25 C and the fast corner
FF at 0.77 V and 0 C. The constraints take the clock pins as driven by
``BUFx4_ASAP7_75t_R``, every other input by ``BUFx2_ASAP7_75t_R`` and every
output as loaded with 4 fF, with slews of at most 250 ps.

Every crossing between the two clocks is inside the engine. ``irq`` leaves
from a ``core_clk`` register and must be synchronized by its receiver if that
runs on another clock.

4.2 Insertion delay
-------------------

The clock arrival in run release-2 at cbdee82 is given in the following
table, from the layout reports of that run's own scripts. Each figure is the
late arrival from the level's clock port to the clock pins of its own
registers, so the top's figures leave out the tiles' registers, which the
tile's clock pin reaches through the tile's own tree.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 12 13 13 13 13

   * - Level
     - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Skew
   * - ``tmb_tile``
     - ``core_clk``
     - SS
     - 7,124
     - 205.7 ps
     - 220.8 ps
     - 231.1 ps
     - 25.4 ps
   * - ``tmb_tile``
     - ``core_clk``
     - FF
     - 7,124
     - 116.1 ps
     - 125.9 ps
     - 134.6 ps
     - 18.5 ps
   * - ``tmb_top``
     - ``core_clk``
     - SS
     - 19,061
     - 422.4 ps
     - 636.8 ps
     - 684.8 ps
     - 262.4 ps
   * - ``tmb_top``
     - ``core_clk``
     - FF
     - 19,061
     - 260.4 ps
     - 386.2 ps
     - 419.4 ps
     - 159.0 ps
   * - ``tmb_top``
     - ``apb_pclk``
     - SS
     - 110
     - 88.1 ps
     - 90.8 ps
     - 92.1 ps
     - 4.0 ps
   * - ``tmb_top``
     - ``apb_pclk``
     - FF
     - 110
     - 48.4 ps
     - 50.4 ps
     - 52.2 ps
     - 3.8 ps

5 Port Budgets
==============

The budget of a port is the part of its clock period that the logic outside
may use, as the port's input or output delay. The budgets by mode are given
in the following table (Time-Mixing Recurrence Backward Engine, section 9.4).
The minimum delay outside is 0 on every port in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports
     - Clock
     - func
     - shift
   * - fwd, rev, grad
     - ``core_clk``
     - 45%, 500 ps
     - 50%, 5 ns
   * - ckpt
     - ``core_clk``
     - 40%, 444 ps
     - 50%, 5 ns
   * - ``irq``
     - ``core_clk``
     - 50%, 556 ps
     - 50%, 5 ns
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - hold only
     - 50%, 5 ns
   * - ``scan_en``
     - ``core_clk``
     - held low
     - held high, 50%, 5 ns
   * - ``test_mode``
     - static
     - held low
     - held high
   * - APB
     - ``apb_pclk``
     - 50%, 5 ns
     - 50%, 5 ns
   * - ``core_rst_n``, ``apb_presetn``
     - asynchronous
     - 1.111 ns to the reset synchronizers
     - 10 ns to the reset synchronizers

Every budget counts from the mean arrival of the clock at the engine's own
registers, not from its clock pin. The network interface's registers
must therefore see each ``core_clk`` edge at the same time as the engine's
registers, so the chip's tree must reach the engine's ``core_clk`` pin
earlier by that mean arrival. The mean arrival in run release-2 at
cbdee82 (sign-off runs signoff-tile-8 and signoff-top-9), midway between
early and late, is given in the following table with the largest distance of
a port register from it at SS.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Level
     - Clock
     - SS
     - TT
     - FF
     - Port registers at SS
   * - ``tmb_top``
     - ``core_clk``
     - 594.0 ps
     - 445.2 ps
     - 361.6 ps
     - 22.8 ps
   * - ``tmb_top``
     - ``apb_pclk``
     - 84.0 ps
     - 60.0 ps
     - 46.9 ps
     - 1.9 ps
   * - ``tmb_tile``
     - ``core_clk``
     - 203.1 ps
     - 147.3 ps
     - 116.5 ps
     - 13.3 ps

The tile's own ports have 40% of the period outside in both modes, which
matters only to a reader of the tile's views.

6 Resets
========

Both resets are active low, asserted asynchronously and released
synchronously, each in its own clock domain, through reset synchronizers
inside the engine. At power-up both are asserted while both clocks run, and
each is held low for at least four ``apb_pclk`` cycles (40 ns). Every tready
rises at the latest at the 8th ``core_clk`` edge after ``core_rst_n`` rises,
and ``STATUS.core_in_reset`` falls once the APB end has sent CTRL to the core
domain. Until then an APB access that needs the core domain completes with
PSLVERR (Interface of the Engine, section 5.3). A sender that is not reset
with ``core_rst_n`` must not rely on the tready that it samples in the cycle
in which ``core_rst_n`` falls.

Either reset may also be applied alone while the other domain runs, with the
effects given in Interface of the Engine, section 4. A core reset alone
discards the sequence in progress and every result not yet delivered, and
keeps CTRL. The network interface must then:

1. Restart the three input streams at the first beat of pass 0 of a new
   sequence, which on the checkpoint stream is the first parameter beat.
2. Discard the partial grad output of the interrupted sequence, because the
   next grad beat is the first beat of the new sequence.

A beat kept valid through the reset is transferred when tready rises and is
taken as the first beat of the new sequence, so the sender must replace it
rather than continue the old sequence. An APB reset alone leaves a running
sequence to finish with the enables that it copied at its start, and returns
CTRL to every tile enabled and the interrupts disabled.

7 Stream Senders
================

The beat layouts, orders and TLAST rules are given in Interface of the
Engine, section 3. A sender must also keep the following rules.

- Each stream is offered without waiting for the acceptance of another. The
  engine needs the checkpoint stream ahead of the forward stream, and it
  takes at most 260 fwd beats more than rev beats (two chunks and the input
  buffer), which it applies itself by its treadys.
- The checkpoint stream may run ahead by both passes of a sequence (1,056
  beats) before the first forward beat.
- The grad receiver should keep ``grad_tready`` high. A low ``grad_tready``
  stops the engine once its output buffer is full, and no result is lost.
- A TLAST on any beat but a pass's last, or a pass's last beat without it,
  stops all input until a core reset (``IRQ_STATUS.tlast_error``).

At full rate fwd, rev and grad carry one beat every two cycles, and a
sequence takes 16,392 cycles in steady state.

8 Software
==========

Software configures and observes the engine through the APB registers of
Interface of the Engine, section 5. The normal order of use is:

1. Wait until ``STATUS.core_in_reset`` is 0 after a reset.
2. Optionally run the memory BIST with every tile enabled, and read
   ``BIST_FAIL`` once ``STATUS.bist_done`` is set.
3. Write ``CTRL`` with the tile enables and interrupt enables.
4. Let the streams run, and count finished sequences by ``SEQ_COUNT`` or the
   ``seq_done`` interrupt.
5. On a ``tlast_error`` interrupt, apply a core reset and restart the
   streams.

A change of ``CTRL.tile_enable`` applies from the next sequence to start. A
sequence with other enables than the running one starts only after the
running one has delivered its last grad beat, which costs throughput and
never changes a result.

9 Clock Gating and Idle Power
=============================

Each tile has a root clock gate in the top, placed at the tile's clock pin,
and a second gate for its two banks (Time-Mixing Recurrence Backward Engine,
section 8). The root gate is open only while the sequencer advances and the
tile is enabled for the running sequence, and reset and ``test_mode`` hold it
open. The bank gate follows the root gate's enable, or the BIST on that
tile's banks. The sequencer decides advance two cycles ahead and carries the
decision in registers to one beside each gate, because an enable from the
sequencer itself would arrive late. Inside each tile, clock gates hold the
parameter registers, the accumulators and every pipeline stage without valid
data. In the top, each column's stream registers are gated by their transfer,
and a disabled tile's column registers are stopped.

The engine therefore needs no power management by software. When the
streams are empty every root gate closes, and the tiles disabled in
``CTRL.tile_enable`` stay stopped with their SRAMs never selected. The limits
are 15% of full-load standard-cell power when idle and 35% with two tiles
enabled, and the figures are given in section 10.

10 Power
========

The power of run release-2 at cbdee82 is given in the following table.
It comes from that run's own power script, on the flat routed netlists of
both levels with their extracted wires at the typical corner. Each window is
256 core cycles of a netlist run of the top's testbench, ``test=workload`` at
full load and ``test=idle_two_tiles`` when idle and with tiles 0 and 5
enabled.

.. list-table::
   :header-rows: 1
   :widths: 20 18 16 16 16 14

   * - Window
     - Standard cells
     - SRAMs
     - Total
     - Cells against full load
     - Limit
   * - Full load
     - 305.9 mW
     - 49.9 mW
     - 355.9 mW
     - 100%
     - none
   * - Idle, streams empty
     - 11.0 mW
     - 12.3 mW
     - 23.2 mW
     - 3.6%
     - 15%
   * - Two tiles enabled
     - 90.4 mW
     - 21.7 mW
     - 112.1 mW
     - 29.6%
     - 35%

Sign-off's power figures of the same run are given in the following table.
They are averages over the whole full-load window of each level's
``test=workload`` at the typical corner, so they differ from the sampled
window above.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Sign-off run
     - Power
   * - ``tmb_tile``
     - signoff-tile-8
     - 34.6 mW
   * - ``tmb_top`` with its tiles
     - signoff-top-9
     - 362.3 mW

The SRAM figures are estimates, because the SRAM Liberty is typical only.

11 Test
=======

The test pins are listed in the following table. ``SCAN_PORTS`` is
``TOP_CHAINS`` + 8 ``TILE_CHAINS`` = 43 + 8 x 16 = 171.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pin
     - Use
   * - ``test_mode``
     - high for all scan tests, holds every clock gate open
   * - ``scan_en``
     - high to shift, low to capture
   * - ``scan_in``, ``scan_out``
     - ``SCAN_PORTS`` chains, bit k of both ports being chain k

The chains of run release-2 at cbdee82 are given in the following table,
from that run's chain report and its scan shift simulation, in which all 171
chains return the pattern at their traced length. Every flop shifts from its
inverted output, so a chain of an odd number of flops returns its pattern
inverted at ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 16 24

   * - Chains
     - Port bits
     - Flops
     - At ``scan_out``
   * - top chains 0 to 5
     - 0 to 5
     - 446
     - true
   * - top chains 6 to 42
     - 6 to 42
     - 445
     - inverted
   * - chains 0 to 3 of ``u_tile<j>``
     - 43 + 16j to 46 + 16j
     - 446
     - true
   * - chains 4 to 15 of ``u_tile<j>``
     - 47 + 16j to 58 + 16j
     - 445
     - inverted

In shift mode both clocks run at 100 MHz and must come from one tester
clock, because the few ``apb_pclk`` flops end the first top chains (0 to 2
in the layout of commit 5591e04), each behind a lockup latch. The shift
constraints keep the two clocks asynchronous, so sign-off leaves these latch
paths untimed, and the project's lockup
timing script times them with the crossing's exceptions taken off. On the
layout of run release-2 they had at least 4.2 ns of setup and 5.3 ns of
hold slack at SS and FF. Both resets are held released while the tester shifts.
``scan_in`` and ``scan_out`` are timed on ``core_clk`` with 50% of the 10 ns
period outside. Functional mode requires ``test_mode`` and ``scan_en`` low.

The SRAMs are not on scan. They are tested by the memory BIST, started over
APB (Interface of the Engine, section 5.4). It runs March C- on all twenty
SRAMs in parallel when every tile is enabled, finishes within 3,000 core
cycles and sets one ``BIST_FAIL`` bit for each SRAM that read a wrong word.

12 Hand-off Views
=================

``make views`` writes the hand-off views of both levels into
``build/views/``, from the final layouts and the sign-off of one build.
Nothing there is committed. The views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 32 54

   * - View
     - Files
     - How it is made
   * - GDS
     - ``tmb_tile.gds``, ``tmb_top.gds``
     - final layout of each level, the top's with the tile layouts merged,
       with one fixed date in every header so that a rebuild gives the same
       bytes
   * - Netlist
     - ``tmb_tile.v``, ``tmb_top.v``
     - final routed netlist with scan and every inserted buffer, the top's
       instantiating ``tmb_tile`` and the SRAM macros
   * - SPEF
     - ``tmb_tile_slow.spef``, ``tmb_tile_fast.spef``,
       ``tmb_top_slow.spef``, ``tmb_top_fast.spef``
     - extraction of the routed wires of each level. The kit's extraction
       rules hold one process corner, so the slow and fast SPEF are the same
       extraction, and sign-off also reads that one extraction at every
       corner.
   * - SDC
     - ``sdc/tmb_tile_func.sdc``, ``sdc/tmb_tile_shift.sdc``,
       ``sdc/tmb_top_func.sdc``, ``sdc/tmb_top_shift.sdc``
     - the constraints of both modes as sign-off reads them, which take the
       port budgets' reference from a procedure of the sign-off's, and in
       ``sdc/written/`` the same constraints written out against the routed
       level, with the reference pins and values resolved, which read
       without that procedure
   * - LEF
     - ``tmb_tile.lef``, ``tmb_top.lef``
     - abstract of each level from its final database, with the outline,
       the pins and every occupied layer blocked
   * - Liberty
     - ``tmb_tile_slow.lib``, ``tmb_tile_typical.lib``,
       ``tmb_tile_fast.lib``, ``tmb_top_slow.lib``, ``tmb_top_typical.lib``,
       ``tmb_top_fast.lib``
     - timing model of each level at one corner, each written in a layout
       session of its own with only that corner's libraries loaded, from the
       routed database and its extraction. The layout constraints are read
       without port driving cells, because a driving cell would be counted
       into every arc. The clock tree's delay is counted from the clock pin.
       The model leaves out exceptions given with ``-to``, which in these
       constraints are only those of the crossings between the two clocks
       inside the level.
   * - Pin order
     - ``tmb_tile_pins.csv``, ``tmb_top_pins.csv``
     - every port's edge, layer, position and order, written from the final
       DEF and compared with the pin order of Interface of the Engine,
       sections 2.1 and 7.1
   * - Power
     - ``power/``
     - the full-load, idle and two-tile window reports at the typical
       corner, with standard-cell and SRAM power apart, and the static drop
       of each rail at both levels, taken from the sign-off's reports of the
       same GDS
   * - Manifest
     - ``MANIFEST.txt``
     - each file's size and SHA-256, the commit that the views were built
       from, and whether its checkout had local changes

The tile's LEF and Liberty views are the ones that the top's layout and
sign-off read, so the top was placed, routed and signed off against exactly
these models. The top's views are for the chip.

13 Known Limits
===============

The figures below are from run release-2 at cbdee82, with its sign-off
runs signoff-tile-8 and signoff-top-9.

- The SRAM macros have typical-only Liberty, so SRAM paths and SRAM power
  are estimates. Sign-off applies a derate of 10% to the SRAM cells in place
  of the 5% of the other cells.
- The kit's SRAM macros have an abstract and no layout, so ``tmb_top.gds``
  holds empty cells ``fakeram_256x64`` and ``fakeram_256x128`` at the SRAMs'
  places. The chip's GDS merge must replace them with the SRAM layouts.
- The resolved constraints in ``sdc/written/`` were written with the slow
  corner loaded, so their reference pin for the port budgets is the register
  nearest the mean arrival at that corner, which may differ from the pin
  that sign-off takes with every corner loaded.
- The design holds 608,768 placed cells without tap, fill and decap cells,
  61,995 in each tile and 112,808 in the top, against the first plan of about
  225,000. A one-lane tile synthesizes to 55,428 cells, because its FP32
  operators are 85% of it (Time-Mixing Recurrence Backward Engine,
  section 9.1). The top's own logic synthesizes to 47,769 cells with 19,141
  flops, against 17,000 cells planned. Most of its flops hold the column
  parameter sets and the checkpoint and stream staging, and many are read
  through an inverter because the kit's flops have only an inverted output
  (run record Top-Level Size Reduction).
- The tightest setup class is the top's handshake fanout, ``fwd_tvalid``
  and ``rev_tvalid`` to the column slices, at +23.8 ps at SS. Each valid
  selects between the held word and tdata for 192 or 256 bits across the
  die, so these inputs use nearly all of their inside budget and the network
  interface must keep to its 45% outside.
- Sign-off times the modes ``func`` and ``shift`` only, so a capture cycle
  with ``test_mode`` high is not timed as a mode of its own.
- Only static drop is analysed. The kit has no antenna rules, so sign-off
  makes no antenna check at either level.
- The top-level testbench runs traffic with every tile enabled and with tiles
  0 and 5 alone, and other enables are not run with traffic (Verification,
  section 8).
- Sign-off's mutant counts are 29 of 30 over all modules and 20 of 20 in
  control logic at the tile, and 28 of 30 and 15 of 20 at the top. Every
  survivor is caught by a unit testbench, proved equivalent or shown
  equivalent by an argument with a check of its premise (Verification,
  section 6), so none of them is a limit of the design.

14 Releases
===========

The releases of the engine are given in the following table. Each is built
from a clean checkout of its tag or commit with ``make signoff views``, which
builds both levels, signs them off, runs the project's own scripts and writes
the hand-off views of section 12.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Release
     - Tag or commit
     - Content
   * - 1.0
     - ``v1.0``, commit cbdee82
     - the first release, signed off in run release-2, which made the
       figures of sections 3 to 13
   * - 1.1
     - ``v1.1``, commit f7440ca
     - release 1.0 with the register ``TLAST_INFO`` and the identifier
       0x544D4202, added by an ECO on the routed top of release 1.0
       (section 14.2)
   * - 1.2
     - main line
     - the function of release 1.1 built from RTL with less power and fewer
       cells (section 14.3)

14.1 Release 1.0
----------------

At the tag ``v1.0``, ``make signoff views`` builds and signs off
``tmb_tile`` and ``tmb_top`` from the RTL of release 1.0, and writes the
views from each level's own final stage. Its release run release-2 is
recorded in the run record Release 1.0.

14.2 Release 1.1
----------------

Release 1.1 adds the register ``TLAST_INFO`` and the identifier 0x544D4202
(Interface of the Engine, sections 3.6 and 5.2). It is the tile of release
1.0 with a top that ECO 1 made from the routed top of release 1.0
(Time-Mixing Recurrence Backward Engine, section 11). The ports, pin shapes
and pin order, the outline, the bumps and supply mesh, the clocks, resets and
modes, the port budgets and both modes' constraints are those of release 1.0.
The ECO's sign-off configuration at the tag, ``tmb_top_eco1``, holds the
frozen table that checks this.

At the tag ``v1.1``, ``make signoff views`` builds both levels of release 1.0
from their unchanged RTL, applies the patches in ``eco/`` to copies of the
RTL and testbench, and runs the ECO stage on the routed top of release 1.0.
It then signs off ``tmb_tile`` and ``tmb_top_eco1``, runs the project's own
scripts on the ECO's top, and writes the views.

The ECO adds 17 scan flops to the top's ``core_clk`` chains, one in each of
chains 11 to 27. The top's chains after the ECO are given in the following
table, from the own scan chain check and the scan shift simulation on the
ECO's top, in which all 171 chains return the pattern at their traced length.
The tile's chains are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 30 16 24

   * - Chains
     - Port bits
     - Flops
     - At ``scan_out``
   * - top chains 0 to 5
     - 0 to 5
     - 446
     - true
   * - top chains 6 to 10
     - 6 to 10
     - 445
     - inverted
   * - top chains 11 to 27
     - 11 to 27
     - 446
     - true
   * - top chains 28 to 42
     - 28 to 42
     - 445
     - inverted

The shift constraints name no chain length, so they are unchanged. The new
record's clock gate ``u_sequencer.u_record_gate`` opens on ``test_mode`` like
every other gate. The hand-off views of release 1.1 are the tile's views of
release 1.0 with the top's GDS, netlist, SPEF, LEF, Liberty and resolved
constraints made from the ECO's database.

Release 1.1 is signed off at commit f7440ca (tag ``v1.1``). In its release run
release-4 (run record Release Runs of 1.1, section 1) both levels gave
``SIGNOFF PASS`` and passed ``--release``: the ECO's top keeps +20.5 ps of
setup slack at SS and +11.9 ps of hold slack at FF, a static drop of 1.43% and
1.58% and 362.4 mW at full load at TT, with its frozen checks, clocks, DRC and
LVS passed and 1,600 nets routed again against the ECO's goal of 1,748. Every
own script passed on the ECO's top. The handshake fanout gained no load; its
worst path at SS reads +21.2 ps, against +23.8 ps in release 1.0, and the
top's worst path is a rebuilt path of the read answer
(``u_regs.u_cdc.b_hold``) at +20.5 ps. The views of release 1.1 carry the
top's verdict, PASS, in their power summary.

14.3 Release 1.2
----------------

Release 1.2 is built from the main line. Its function, registers,
identifier, ports, outlines, pins, macro places, bumps and supply mesh are
those of release 1.1, and its targets are given in Time-Mixing Recurrence
Backward Engine, section 12. After a TLAST error, release 1.2 sends no grad
beat that needs the offending beat or a beat accepted after it, as Interface
of the Engine, section 3.6, requires. The RTL of releases 1.0 and 1.1 still
sends two such beats as valid data in each case of the TLAST stop bench (run
record *TLAST Stop, Final-Stage Buffers and Layout*, section 1). The record of release 1.1 is part of its RTL and
testbench, so ``make signoff views`` builds ``tmb_tile`` and ``tmb_top`` from
RTL, signs off both levels, runs the project's own scripts on that top and
writes the views from each level's own final stage. Release 1.2 is not yet
signed off, so none of its figures is given here. On the main line the tile
signs off, and the top now routes clean with the channel between the tile
rows kept free of cells, but the top's power stays over its target of
331 mW (run record *Power and Area Recovery 1.2*). The tile's LEF keeps its
outline, pins and routing obstructions and no longer carries SLVT implant
obstructions, because the tile holds no SLVT cell. Chip integration should
take release 1.1 until release 1.2 is tagged.
