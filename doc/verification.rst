.. ============================================================================
.. verification.rst : testbenches and test plan of the engine
.. ============================================================================

============
Verification
============

1 Testbenches
=============

The engine is verified by two self-checking testbenches written from the
specification and the interface specification. Both compare every result bit
for bit with the stream vectors in ``tests/cases``, which the reference model
writes, and each run ends with the line ``BENCH PASS`` or ``BENCH FAIL``. A
watchdog ends any run that stops making progress.

``tb/tmb_top_tb.sv`` drives ``tmb_top`` through its ports alone. Three
AXI4-Stream sources (``tb/tmb_axis_source.sv``) send fwd, rev and ckpt with
optional random gaps, and a beat limit on each lets a run hold one stream back
as a sender may. A sink (``tb/tmb_axis_sink.sv``) takes grad with optional
random back-pressure and compares tdata, tlast and tuser of every beat. An
APB3 master (``tb/tmb_apb_master.sv``) reaches the registers. ``core_clk``
runs at the period given by ``+period_ns`` (1.111 ns by default) and
``apb_pclk`` at 10 ns with an unrelated phase.

``tb/tmb_tile_tb.sv`` drives one ``tmb_tile`` token by token as the sequencer
does, with its two banks on the SRAM model, and checks every gradient and
parameter result and its latency against that tile's lanes in the same
vectors. The tile receives d and e from the engine's exp operator, as it does
from the checkpoint store.

2 Checks
========

The following checks are made in every top-level run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - grad beats
     - tdata, tlast and tuser equal the expected beat, and no beat comes
       beyond the expected ones
   * - grad protocol
     - while grad_tvalid is high and grad_tready low, tvalid stays high and
       tdata, tlast and tuser stay stable (assertion)
   * - unknown values
     - no X on any tready, grad_tvalid, grad_tlast, grad_tuser, irq,
       apb_pready or apb_pslverr after the power-up reset
   * - core reset
     - every tready and grad_tvalid are low from the first core_clk edge after
       core_rst_n falls
   * - SRAM selects
     - the writes and reads of each SRAM equal those of the work done, a
       disabled tile's banks are never selected, and no SRAM is read during a
       core reset
   * - end
     - the run reaches its last expected grad beat, and so its final TLAST,
       before the watchdog

The select counts come from the counters of the SRAM model in ``tb/models``.
The accesses expected for each SRAM are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Work
     - Each bank of an enabled tile
     - Each checkpoint SRAM
   * - one sequence
     - 8,192 writes and 8,192 reads
     - 256 writes and 256 reads
   * - one BIST
     - 1,280 writes and 1,280 reads
     - 1,280 writes and 1,280 reads

3 Top-Level Runs
================

The runs of the top-level testbench are listed in the following table. The
last column names the findings of the design review that each run covers.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Run
     - What it checks
     - Covers
   * - ``test=workload``
     - two back-to-back sequences at full rate, with different w and u in
       every sequence and pass, and the throughput figure
     - R1, R4, R7
   * - ``test=idle_two_tiles``
     - register reset values, fields, read-only and unmapped addresses, 3,000
       idle cycles with empty streams and no SRAM select, then one sequence on
       tiles 0 and 5 and its interrupt
     - idle and partial-load power
   * - ``test=enables``
     - sequences on every tile, on tiles 0 and 5, and on every tile again
     - R3
   * - ``test=apb_reset``
     - APB reset in mid-traffic with a CTRL write in its handshake, accesses
       from the first APB cycle after the release, the running sequence kept
       on its two tiles and the next one on every tile
     - R6, S2
   * - ``test=late_reverse``
     - the next sequence's reverse beats held until the running sequence's
       last grad beat
     - S1
   * - ``test=ckpt_first``
     - each sequence's 1,056 checkpoint beats taken before any of its forward
       or reverse beats is offered
     - S3
   * - ``test=stress``
     - two sequences with 30% random gaps on fwd, rev and ckpt and 55% random
       back-pressure on grad
     - lockstep stop, output buffer room
   * - ``test=core_reset``
     - core reset in mid-traffic with a CTRL write in its handshake (PSLVERR,
       CTRL unchanged), accesses during the reset, streams restarted at pass 0
       and offered in the first cycle after the release, every tready high by
       the eighth edge
     - R5, R6, S2, S4
   * - ``test=tlast_error``
     - unexpected TLAST on a parameter beat and on a forward beat, missing
       TLAST on the last checkpoint beat of pass 0, each with its status,
       interrupt, every tready low from the fourth edge and a core reset,
       then a whole sequence
     - S4
   * - ``test=bist``
     - BIST on the checkpoint store with tiles 0 to 3 and on all twenty
       SRAMs, checkpoint beats offered during the BIST taken only after it,
       the start refused with a checkpoint held and during traffic, and a
       sequence after the BIST
     - R2, R7
   * - ``test=bist_fault +sram_fault=5``
     - bit 0 of ``u_bank2_1`` stuck at 0, reported in ``BIST_FAIL`` bit 5
       alone
     - R7
   * - ``test=bist_fault +sram_fault=18 +sram_fault_bit=77 +sram_fault_value=1``
     - bit 77 of ``u_ckpt2`` stuck at 1, reported in ``BIST_FAIL`` bit 18
       alone
     - R7

The ``test=stress`` run also takes ``+gap_percent`` and ``+stall_percent``.

The figures printed by the runs are listed in the following table. A
full-load window runs from the first grad beat of a run's first sequence to
the first grad beat of its last chunk, because both sides of every tile have
work between them.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Figure
     - Run
     - Value
   * - ``cycles``
     - ``test=workload``
     - core cycles from the last grad beat of the first sequence to that of
       the second
   * - ``load_start_ns``, ``load_end_ns``
     - ``test=workload``
     - full-load window
   * - ``idle_start_ns``, ``idle_end_ns``
     - ``test=idle_two_tiles``
     - idle window with empty streams
   * - ``partial_start_ns``, ``partial_end_ns``
     - ``test=idle_two_tiles``
     - full-load window of the two-tile sequence

4 Tile Runs
===========

The runs of the tile testbench are listed in the following table. Each runs
both passes of one sequence on one tile.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it checks
   * - ``test=workload``
     - tile 0 of sequence 0 at full rate, with the window ``load_start_ns``
       to ``load_end_ns``
   * - ``test=bubbles +tile=5 +sequence=1``
     - bubble tokens at random on each side, a quarter of all tokens
   * - ``test=reset +tile=2``
     - reset in the middle of pass 0 with tokens in flight, no output from
       them afterwards, then both passes

5 Running
=========

Both testbenches are run by the sign-off command from the project's root,
with the files and runs listed in ``designs/tmb_top.json`` and
``designs/tmb_tile.json``:

.. code-block:: text

   signoff run signoff/tmb_top.toml --only design,bench
   signoff run signoff/tmb_tile.toml --only design,bench

A single run is repeated by building the same files with the testbench as top
and passing the run's plusargs. The twelve top-level runs take about 17 s
together and the three tile runs about 2 s.

6 Not Covered
=============

The following are not checked by these testbenches:

- A missing TLAST at the end of a fwd or rev pass, and any TLAST error on
  rev, because the first needs half a sequence of traffic.
- An APB reset that catches a BIST start or an ``IRQ_STATUS`` write, for
  which the interface specification allows either outcome.
- Tile enables other than every tile and tiles 0 and 5 with traffic, for
  which there are no expected vectors. The BIST with tiles 0 to 3 is checked
  by its select counts alone.
- Random gaps and back-pressure with more than one seed.
- Scan shift, the four-state check of control outputs after reset, and the
  power figures, which other scripts make.
