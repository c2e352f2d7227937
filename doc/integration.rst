.. ============================================================================
.. integration.rst : integrating the engine into the accelerator
.. ============================================================================

===================
Integration Notes
===================

1 Placement in the Chip
=======================

The accelerator carries eight copies of the engine, one beside each HBM
stack's network port. Each copy is one hard macro, ``tmb_top``, with its
eight tiles and twenty SRAMs inside. The router of the network interface is
adjacent to the south edge, where all four streams enter and leave in the
interface's lane order with channel 0 at the west end. APB, interrupt, test,
clock and reset pins are on the west edge. The macro uses M1 to M7 for
signals and M8 and M9 for its power mesh, so the chip routes no signal over
it.

2 Clocks
========

The engine needs two clocks, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Function
     - Shift
     - Source
   * - ``core_clk``
     - 900 MHz
     - 100 MHz
     - one eighth of the 7.2 Gb/s HBM3E pin rate, shared with the network
       interface so that the streams are synchronous
   * - ``apb_pclk``
     - 100 MHz
     - 100 MHz
     - the chip's APB clock, asynchronous to ``core_clk``

Every crossing between the two is inside the engine. The stream ports are
timed on ``core_clk`` with 45% of the period outside (40% for the checkpoint
stream), and the APB port on ``apb_pclk`` with 50%. The network interface
must therefore launch and capture the streams on the same clock tree as the
engine's ``core_clk`` pin. ``irq`` leaves from a ``core_clk`` register and
must be synchronized by its receiver if that runs on another clock.

3 Resets
========

Both resets are active low, asserted asynchronously and synchronized inside
the engine. At power-up both are asserted while both clocks run, and each is
held low for at least four ``apb_pclk`` cycles (40 ns). They may be released
in either order. After the release of ``core_rst_n`` every tready rises
within 8 ``core_clk`` cycles, and ``STATUS.core_in_reset`` falls once the APB
end has sent CTRL to the core domain.

Either reset may also be applied alone while the other domain runs. A core
reset alone discards the sequence in progress and every result not yet
delivered. The network interface must then:

1. restart all four input streams at the first beat of pass 0 of a new
   sequence, with the checkpoint stream's parameter beats first;
2. discard the partial grad output of the interrupted sequence, because the
   next grad beat is the first beat of the new sequence.

A beat kept valid across the reset is taken as the first beat of the new
sequence, so the sender must replace it rather than continue the old
sequence. An APB reset alone leaves running sequences to finish and returns
CTRL to all tiles enabled and the interrupts disabled.

4 Stream Senders
================

The beat layouts, orders and TLAST rules are given in the interface
specification. A sender must also keep the following rules.

- Each stream is offered without waiting for the acceptance of another. The
  engine needs the checkpoint stream ahead of the forward stream, and the
  forward stream at most about one chunk ahead of the reverse stream, and
  it applies this itself by its treadys.
- The checkpoint stream may be sent ahead by both passes of a sequence
  (1,056 beats) before the first forward beat.
- The grad receiver should keep ``grad_tready`` high. A low ``grad_tready``
  stops the engine once its output buffer is full, and no result is lost.
- A TLAST on any beat but a pass's last, or a pass's last beat without it,
  stops all input until a core reset (``IRQ_STATUS.tlast_error``).

At full rate fwd, rev and grad carry one beat every two cycles, and a
sequence takes 16,392 cycles in steady state.

5 Software
==========

Software configures and observes the engine through the APB registers given
in the interface specification. The normal order of use is:

1. wait until ``STATUS.core_in_reset`` is 0 after a reset;
2. optionally run the memory BIST with every tile enabled and read
   ``BIST_FAIL``;
3. write ``CTRL`` with the tile enables and interrupt enables;
4. let the streams run, and count finished sequences by ``SEQ_COUNT`` or the
   ``seq_done`` interrupt;
5. on a ``tlast_error`` interrupt, apply a core reset and restart the
   streams.

A change of ``CTRL.tile_enable`` applies from the next sequence to start. A
sequence with other enables than the one running waits until that one has
finished, which costs about one sequence's fill and drain.

6 Power
=======

The engine has one supply pair, VDD and VSS, with no power switches. The
supply enters from bumps in a 50 um checkerboard of VDD and VSS over the whole
macro, which the chip's bump plan must continue over the engine's outline.
The IR budget of the engine is 3% per rail at 1.25 times full-load power,
shared as 1.8% for the top level and 0.6% for the tiles. The chip's own drop
to the bumps is outside this budget.

The engine needs no power management by software. Every tile's clock stops
at its root gate whenever the streams are empty, and the standard-cell power
then stays within 15% of full load. Disabling tiles in ``CTRL.tile_enable``
keeps their clocks stopped and their SRAMs unselected, and with two tiles
enabled the standard-cell power stays within 35% of full load.

7 Test
======

The test pins are listed in the following table.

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
     - ``SCAN_PORTS`` = ``TOP_CHAINS`` + 8 ``TILE_CHAINS`` chains, each of at
       most 500 flops, balanced within 10%

In shift mode both clocks run at 100 MHz and must come from one tester clock,
because a chain may hold flops of both domains. ``scan_in`` and ``scan_out``
are timed on ``core_clk`` with 50% of the 10 ns period outside. The chains
of tile j occupy ``scan_in[TOP_CHAINS + j * TILE_CHAINS +: TILE_CHAINS]``.
The SRAMs are tested by the memory BIST over APB, not by scan. Functional
mode requires ``test_mode`` and ``scan_en`` low.

8 Hand-off Views
================

The repository's Makefile builds the hand-off views from one clean build,
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - ``tmb_top`` with the tile layouts merged in
   * - LEF
     - abstract of ``tmb_top``: outline, pins, blockages on M1 to M9
   * - Liberty
     - timing model of ``tmb_top`` at the slow and fast corners
   * - Netlist
     - Verilog of ``tmb_top`` and ``tmb_tile`` after routing, with scan
   * - SPEF
     - parasitics of both levels
   * - SDC
     - constraints of both levels in the modes ``func`` and ``shift``
   * - Pin order
     - the south-edge stream pins in the interface's lane order

The SRAM macros have typical-only Liberty, so timing and power figures that
depend on them are estimates.
