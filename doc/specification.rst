.. ============================================================================
.. specification.rst : time-mixing recurrence backward engine
.. ============================================================================

===========================================
Time-Mixing Recurrence Backward Engine
===========================================

1 Design
========

The engine runs the reverse-time pass of the token-shifted key-value
recurrence, with a decay and a bonus per channel, for one HBM stack of the
training accelerator. For each sequence of 2,048 tokens and 64 channels it
takes the forward keys and values, the reverse keys, values and output
gradients, and the checkpoints that the forward pass wrote every 64 tokens. It
returns BF16 key and value gradients and FP32 decay and bonus gradients.

The engine is built in ASAP7 for a 900 MHz core clock. The top level
``tmb_top`` holds all memory, the stream ports, the sequencer and the APB
registers. It contains eight copies (``u_tile0`` to ``u_tile7``) of one
logic-only partition, ``tmb_tile``. A tile has one lane, and a lane
interleaves four channels and retires one channel-token per cycle, so the
engine takes 8 channel-tokens per cycle and runs a sequence as two passes of
32 channels.

The ports, beat layouts and registers are given in the interface
specification. The reference model (``model/tmb_model.py``) is the reference
for every output bit.

2 Operation
===========

2.1 Recurrence
--------------

For a channel with decay parameter w and bonus parameter u, the decay factor
is d = exp(w) and the bonus factor is e = exp(u). The forward states are

.. code-block:: text

   a(t) = d * a(t-1) + exp(k(t)) * v(t)
   b(t) = d * b(t-1) + exp(k(t))

The backward pass runs t from 2,047 down to 0 and keeps two carries, ga and
gb, which are the gradients with respect to a(t) and b(t). With a = a(t-1) and
b = b(t-1) it computes for every token:

.. code-block:: text

   x   = exp(k)             q  = e * x
   num = a + q * v          den = b + q          r = 1 / den      y = num * r
   g1  = gy * r             g2 = g1 * y          h = q * g1
   gv  = h + x * ga
   gk  = h * (v - y) + x * (ga * v + gb)
   gu  = gu + h * (v - y)
   sw  = sw + ga * a + gb * b
   ga  = d * ga + g1        gb = d * gb - g2

The carries, gu and sw are zero at t = 2,047, and the carry updates follow
their use in gv, gk and sw. At the end of the pass gw = d * sw.

The number formats are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Value
     - Format
   * - k, v, gy (inputs)
     - BF16
   * - w, u, checkpoint a and b (inputs)
     - FP32
   * - a, b, d, e, ga, gb, sw, gu and every intermediate
     - FP32
   * - gk, gv (outputs)
     - BF16, rounded to nearest even
   * - gw, gu (outputs)
     - FP32

2.2 Operation order
-------------------

Every output bit depends on the order of the FP32 operations, so the model and
the RTL evaluate the equations exactly as written below. The operators are
those of section 3: ``add``, ``sub``, ``mul``, ``exp`` and ``recip`` on FP32,
``wide`` for the exact widening of a BF16 input to FP32, and ``bf16`` for the
rounding of an FP32 result to BF16. ``add`` and ``mul`` are commutative to the
bit, so only the grouping below is binding, not the order of the two operands.

The checkpoint store computes the parameters of each channel once a pass:

.. code-block:: text

   d = exp(w)
   e = exp(u)

The recompute datapath starts a chunk from its checkpoint, (a, b) = (ca, cb),
and for each token t of the chunk, in ascending order, writes (a, b) to the
bank and then updates them:

.. code-block:: text

   K  = wide(k)                          V  = wide(v)
   xr = exp(K)
   a  = add(mul(d, a), mul(xr, V))
   b  = add(mul(d, b), xr)

The gradient datapath reads (a, b) of token t from the bank, which are
a(t-1) and b(t-1), and computes with G = wide(gy):

.. code-block:: text

   x   = exp(K)
   q   = mul(e, x)
   num = add(a, mul(q, V))
   den = add(b, q)
   r   = recip(den)
   y   = mul(num, r)
   g1  = mul(G, r)
   g2  = mul(g1, y)
   h   = mul(q, g1)
   hvy = mul(h, sub(V, y))

   gv  = bf16(add(h, mul(x, ga)))
   gk  = bf16(add(hvy, mul(x, add(mul(ga, V), gb))))
   gu  = add(gu, hvy)
   sw  = add(sw, add(mul(ga, a), mul(gb, b)))
   ga  = add(mul(d, ga), g1)
   gb  = sub(mul(d, gb), g2)

The last four lines use ga and gb as they were before the token. At the first
token of a pass (t = 2,047) ga, gb, gu and sw are +0. After the last token of
the pass (t = 0) the tile produces

.. code-block:: text

   gw  = mul(d, sw)

and returns gu and gw as FP32. Note that x in the gradient datapath and xr
in the recompute datapath are the same function of the same key, and that the
gradient datapath uses the reverse stream's k and v while the recompute
datapath uses the forward stream's.

This gives 17 multipliers and 13 adders per lane, with four multipliers
having a BF16 operand (``mul(xr, V)``, ``mul(q, V)``, ``mul(G, r)`` and
``mul(ga, V)``), plus the multiplier for gw in the accumulator unit.

2.3 Chunks, passes and slots
----------------------------

The forward pass wrote a checkpoint every 64 tokens, so a sequence has 32
chunks. Checkpoint c is (a(64c - 1), b(64c - 1)), the state just before token
64c, and checkpoint 0 is used as it is sent (normally zero). Tile j handles
channels 32p + 4j + n (n = 0 to 3) in pass p, one channel a cycle in turn, so
one chunk of its four channels takes a slot of 4 x 64 = 256 cycles.

In each slot the recompute datapath rebuilds one chunk forward from its
checkpoint and writes (a(t-1), b(t-1)) of every token into one bank of the
tile's pair. In the same slot the gradient datapath reads the chunk that was
recomputed in the previous slot from the other bank, tokens descending. The
banks swap at every slot start. Chunks run from 31 down to 0 in each pass.
The slots of sequence N are numbered from 0, and the schedule is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Slot s
     - Recompute job
     - Gradient job
   * - 0
     - pass 0, chunk 31
     - last chunk of sequence N - 1, if any
   * - 1 to 31
     - pass 0, chunk 31 - s
     - pass 0, chunk 32 - s
   * - 32
     - pass 1, chunk 31
     - pass 0, chunk 0
   * - 33 to 63
     - pass 1, chunk 63 - s
     - pass 1, chunk 64 - s
   * - 64 (slot 0 of N + 1)
     - next sequence, if any
     - pass 1, chunk 0

A sequence therefore occupies 64 slots, or 16,384 cycles, in steady state,
and the engine takes 2,048 x 64 / 16,384 = 8 channel-tokens per cycle. The
gradient side leaves ``GR_PASS_GAP_TOKENS`` bubble tokens after each pass's
last token, so that the tiles' four parameter-gradient cycles never meet a
token result. This lengthens the slot that follows by as many groups of 4
cycles, and a sequence takes 16,384 + 2 x 4 x ``GR_PASS_GAP_TOKENS`` =
16,392 cycles in steady state. The four-beat output buffer (section 2.4) holds
back a group now and then where a slot or a pass changes, so back-to-back
sequences at full rate take 16,467 or 16,468 cycles from one sequence's last
grad beat to the next one's, as the workload run measures, under the limit
of 17,000. A lone sequence adds the load of pass 0's 528 checkpoint-stream
beats, one slot without a gradient job and the pipeline's fill and drain,
and takes 17,349 cycles at full rate from its first beat offered to its
last grad beat.

2.4 Lockstep advance, bubbles and drain
---------------------------------------

All tiles advance in lockstep. The sequencer issues tokens in groups of 4
cycles, one cycle for each channel n, and a group runs or waits as a whole.
Each slot has an optional recompute job and an optional gradient job, the
latter being the recompute job of the previous slot. In each group each side
issues its next token if its inputs are present and a bubble token otherwise.
The recompute side needs one fwd token (2 beats), and also the checkpoint at
a chunk's first token and the parameter set at a pass's first token. The
gradient side needs one rev token (2 beats).

A group runs when either side issues a token, or when results of earlier
tokens are still in the tile pipelines, and in either case only when the
output buffer has room for everything that the running groups can still
write. The output buffer holds four beats, and a static bound on the writes
of committed groups keeps it from overflowing. Otherwise every tile and its banks stop at the tile's root clock gate
(section 8). A slot ends when both sides have issued their 64 tokens, and the
banks swap at the start of the next slot.

A bubble token changes no state. Every loop multiplies by 1.0 and adds -0.0
or passes the old value through, and no bank is selected, no output is valid
and nothing accumulates. Counters advance only on valid tokens. Bubbles can
therefore fall at any token, including in the middle of a pass, and the
results do not depend on them. Because results in flight always drain, a
sequence's results never wait for the next sequence's input, and after the
last input of a workload the tiles keep advancing until the last
parameter-gradient beat is out.

A slot's recompute job is added at the slot's start only if its pass's
checkpoints and parameters are all loaded, and only if the sequence's tile
enables equal those of the running sequence. Otherwise the engine first
drains the running sequence.

2.5 Parameters
--------------

The parameters of a pass reach the tiles with its first recompute token.
``tmb_ckpt_store`` computes d = exp(w) and e = exp(u) with one FP32 exp unit
as the pass's parameter beats arrive, and holds one set of 32 channels' {e, d}
(2,048 bits) for each pass. A pass's parameter and checkpoint beats of the
next sequence wait until the running sequence's recompute has read checkpoint
0 of that pass, and its parameter beats also until the tiles have taken the
pass's held set. The checkpoint stream's input buffer takes up to four such
beats, and ``ckpt_tready`` then stays low. The tiles take the held set with
the pass's first recompute token. The checkpoint stream can therefore load
both passes of a sequence before any forward beat is sent.

A tile keeps two parameter sets, P[0] and P[1], one for each pass. A
recompute token with ``ctl_rc_pass_first`` writes P[``ctl_rc_pass``][n], and
every pipeline stage that uses d or e uses the set of its own token's pass.
``tmb_param_accum`` keeps d of the pass that it is closing until gw is out.
P[p] is overwritten only long after the gradient of the previous pass p has
finished, because two passes lie between them.

2.6 Streams and tile enables
----------------------------

The streams are AXI4-Stream, and their beat layouts and orders are given in
the interface specification. Lane l of half h of a token beat holds pass
channel 16h + l, so half 0 lanes 4i to 4i + 3 feed tile i and half 1 the same
lanes feed tile i + 4. Parameter-gradient beat b holds {gu, gw} of channel b
of tile l in lane l, which is the order in which the tiles produce them.

The core domain copies the tile enables from CTRL at the start of each
sequence. The input lanes of a disabled tile are discarded, its lanes of
every grad beat are zero, its root and bank gates stay closed and its banks
are never selected. A sequence whose enables differ from those of the
running sequence starts only after the running sequence has drained, so the
two never share a slot.

2.7 Input errors
----------------

After a core reset the sender must restart all four streams at the first beat
of pass 0. The engine counts the beats of every input stream in its pass, and
TLAST must be on exactly the pass's last beat. A missing or unexpected TLAST
sets the error status, raises the interrupt if it is enabled, and stops all
input until the next core reset. From the decision after the error on, the
sequencer starts no slot and issues no token, so the offending beat and the
beats accepted after it, which wait in the column slices and the checkpoint
store, are never used, while what is already in the tiles drains. Without this rule, the rest of a sequence
that a core reset interrupted would be paired with the next sequence's
checkpoints and would give wrong results without any sign. As of release 1.1
the register ``TLAST_INFO`` also tells software which stream broke the rule
first and on which beat (section 11).

.. include:: arithmetic.rst

4 Units
=======

The units are listed in the following table, one module per file.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Level
     - Unit
     - Function
   * - tile
     - ``tmb_tile``
     - partition top, ``LANES`` copies of the lane, tile control
   * - tile
     - ``tmb_lane``
     - recompute, gradient and accumulators of four interleaved channels
   * - tile
     - ``tmb_recompute``
     - exp(k), exp(k) * v, the two state loops, bank writes
   * - tile
     - ``tmb_gradient``
     - bank reads in reverse, gk and gv, the two carry loops
   * - tile
     - ``tmb_param_accum``
     - gu and sw accumulators, and gw = d * sw once a pass by its own
       multiplier
   * - tile
     - ``tmb_tile_ctrl``
     - bank select and addresses, parameter sets P[0] and P[1]
   * - tile
     - ``tmb_fp_add``, ``tmb_fp_mul``, ``tmb_fp_exp``, ``tmb_fp_recip``
     - pipelined FP32 operators
   * - top
     - ``tmb_stream_in``
     - edge register and skid buffer of one stream's column slice, tready
       from a register, gated by the core reset
   * - top
     - ``tmb_column``
     - one column's lanes to one channel-token a cycle for each of its two
       tiles, checkpoint and parameter words
   * - top
     - ``tmb_grad_out``
     - result gathering, output buffer, parameter-gradient beats
   * - top
     - ``tmb_sequencer``
     - slots, passes and sequences, the advance decision, root gate enables,
       TLAST checks
   * - top
     - ``tmb_ckpt_store``
     - checkpoint SRAM writes from the stream, reads for each recompute slot,
       d and e of both passes by one exp unit
   * - top
     - ``tmb_mbist``
     - March C- on every SRAM at the core clock, started over APB
   * - top
     - ``tmb_bank_mux``
     - tile or BIST at each bank's inputs
   * - top
     - ``tmb_apb_regs``, ``tmb_cdc``
     - APB3 registers, handshake crossings to the core domain
   * - both
     - ``tmb_sram_256x64``, ``tmb_sram_256x128``, ``tmb_clock_gate``,
       ``tmb_sync``, ``tmb_reset_sync``
     - wrappers of the SRAM macros, the clock gate cell and synchronizers

The operators' ports and latencies are given in section 3.3.

5 Lane Pipeline
===============

Each loop holds exactly four registers, so that each of the four interleaved
channels meets its own value again. The state loops and the carry loops are a
two-stage multiply by d followed by a two-stage add, and the gu and sw
accumulators are a four-stage add loop made of the adder and two further
registers. Deeper pipelining breaks the recurrence, so a loop that misses
timing is mended by restructuring its operators, never by adding stages.

With E = ``FP_EXP_LATENCY`` and R = ``FP_RECIP_LATENCY``, the gradient
datapath's operations finish at the stages given in the following table,
counted from the input register. The carry loops close where g1 and g2 are
ready, so that ga of a token is available at stage E + R + 4 and gb at
E + R + 6.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Result
     - Stage
   * - x
     - E
   * - q, then den
     - E + 2, E + 4
   * - num (bank word a needed at E + 4, b at E + 2)
     - E + 6
   * - r
     - E + 4 + R
   * - y, g1
     - E + 6 + R
   * - g2, h, v - y, updated ga
     - E + 8 + R
   * - hvy, gv before rounding, sw term, updated gb
     - E + 10 + R
   * - gk before rounding, gu and sw sums
     - E + 12 + R

Rounding to BF16 and the output register give ``TILE_GRAD_LATENCY`` =
E + R + 14 tile cycles from the input register to ``out_gr_data``, which is
21 cycles with E = 4 and R = 3. The parameter gradients of a pass follow
``TILE_PAR_LATENCY`` = ``TILE_GRAD_LATENCY`` + 4 cycles after each channel of
the pass's last token, which lies between ``TILE_GRAD_LATENCY`` + 4 and
``TILE_GRAD_LATENCY`` + 4 ``GR_PASS_GAP_TOKENS`` as the gap requires.

The recompute datapath writes (a(t-1), b(t-1)) at the same tile-cycle offset
D from its input register as the gradient datapath reads its bank, so that in
every tile cycle one bank is written and the other read and they swap
together. A lane has 2 exp units, 1 reciprocal, 17 multipliers (four with a
BF16 operand) and 13 adders, plus the gw multiplier. At about 1,500 cells a
multiplier this suggests about 43,000 cells a lane, above the 26,000 planned,
and the first synthesis decides the planned size (section 9.1).

6 Memories
==========

The memories are the kit's SRAM macros behind the project's wrappers. Their
use is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 16 7 20 37

   * - Instances
     - Macro
     - Count
     - Word
     - Use
   * - ``u_bank<j>_0``, ``u_bank<j>_1``
     - fakeram_256x64
     - 16
     - {b, a} at 4 (t mod 64) + n
     - one chunk's states of tile j, one bank written and one read every
       cycle at full load
   * - ``u_ckpt0`` to ``u_ckpt3``
     - fakeram_256x128
     - 4
     - {b, a} of channels 2m and 2m + 1
     - checkpoints, one write a beat, 16 reads a recompute slot

The sizes follow from the data. A bank holds 64 tokens x 4 channels = 256
words of two FP32 states. The checkpoint store holds 2 passes x 32
checkpoints x 16 beats = 1,024 words of 128 bits, exactly the four macros.
Checkpoint beat m of checkpoint c of pass p is written to ``u_ckpt<2p + c /
16>`` (integer division) at address 16 (c mod 16) + m, so ``u_ckpt0`` and
``u_ckpt1`` hold pass 0 (checkpoints 0 to 15 and 16 to 31) and ``u_ckpt2``
and ``u_ckpt3`` pass 1.

An SRAM is selected only in a cycle in which it is written or its read data
is used, and its read data is registered in the next cycle, because the
macro's output is undefined after a cycle without select. A disabled tile's
banks are never selected. Each bank pair has a clock gate of its own beside
its tile's root gate, enabled with that gate or by the BIST, so that a
stopped tile and its banks stop together.

A checkpoint region is never written and read in one cycle. A pass's parameter
and checkpoint beats of the next sequence wait until the running sequence's
recompute has read checkpoint 0 of that pass, and its parameter beats also
until the tiles have taken the pass's held set. The checkpoint stream's input
buffer takes up to four such beats, and ``ckpt_tready`` then stays low. Within
one sequence pass 1's beats go to ``u_ckpt2`` and ``u_ckpt3`` while pass 0
reads ``u_ckpt0`` and ``u_ckpt1``.

The BIST runs March C- on the four checkpoint SRAMs and the banks of the
enabled tiles, all in parallel at the core clock, so a full test runs with
every tile enabled. It takes 10 operations a word, 2,560 cycles for 256 words.
It starts only when the engine is idle, and every tready stays low while it
runs. Its start, results and conflicts are given in the interface
specification.

The kit's simulation model of these macros ORs each write into the old word,
so every simulation uses the project's own model. It overwrites on a write,
gives registered read data, drives its output unknown after an edge without
select and on a write cycle, and makes the whole array unknown after an edge
with select and an unknown address or write enable.

7 Clocks, Resets and Modes
==========================

7.1 Clocks and modes
--------------------

The clocks are listed in the following table. Every mode has 30 ps setup and
8 ps hold uncertainty, and 5% on-chip variation, or 10% on the SRAMs, whose
Liberty is typical only.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Domain
   * - ``core_clk``
     - core_clk
     - 1.111 ns
     - 10 ns
     - streams, datapath, SRAMs, BIST, sequencer
   * - ``apb_pclk``
     - apb_pclk
     - 10 ns
     - 10 ns
     - APB registers, asynchronous to core_clk, at least 20 MHz (section
       7.2)

The core clock is one eighth of the 7.2 Gb/s HBM3E pin rate. The modes are
``func`` (scan_en = 0, test_mode = 0) and ``shift`` (scan_en = 1,
test_mode = 1). The slow corner is SS at 0.63 V and 100 C, the fast corner
FF.

7.2 Resets
----------

``core_rst_n`` and ``apb_presetn`` assert asynchronously and are released
through ``tmb_reset_sync`` in their own domain. Registers take the released
reset synchronously, because the kit's scan flops have no asynchronous reset.
The tile registers its reset once and uses the registered copy. Every clock
gate is held open, and advance and every tready held low, from the assertion
of the core reset until the tiles' registered reset has been released for one
edge, so that no tile misses its release.

A core reset alone stops the engine and discards any partial sequence. The APB
registers keep their values, and the APB end re-sends CTRL to the core domain
after the release. CTRL reaches the core domain within 16 ``apb_pclk`` cycles
after either reset is released. After a core reset, ``STATUS.core_in_reset``
falls then, and until then the core domain holds every tile enabled and every
interrupt disabled, so an enabled event in that time raises ``irq`` only when
CTRL arrives. After an APB reset alone, and while the APB domain is held in
reset, the core domain keeps its own copy, and a sequence that starts before
CTRL arrives uses that copy. A sequence offered in the first cycle after a
core reset still uses the enables held in CTRL, because its first recompute
slot waits for pass 0's 528 checkpoint beats, which take longer than the
re-send while ``apb_pclk`` runs at 20 MHz or more. An APB reset alone returns
the APB registers to their reset values and leaves a running sequence to
finish with the configuration that the core domain copied at its start. The
port-level effect of each reset is given in the interface specification.

7.3 Crossings
-------------

All crossings use ``tmb_cdc``, a toggle handshake over two-flop ``tmb_sync``
stages, with the data held stable while the toggle crosses. The synchronizer
stages have no reset. Each end sees the other domain's reset through a reset
synchronizer of its own and treats it as its own. On either domain's reset
both ends clear their toggles to 0, and after the release both stay idle for
4 of their own cycles, so that the zeros have passed both synchronizers
before the next request. A reset therefore creates no toggle edge and no
request, also at power-up from random flop values. An APB request dropped by
a reset completes with PSLVERR.

8 Power Management
==================

Each tile slot has one root clock gate in the top (``u_root_gate<j>``),
placed at the tile's clock pin, and a second gate for its two banks
(``u_bank_gate<j>``). The gates' enables are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Enable
   * - ``u_root_gate<j>``
     - advance and tile enable j of the running sequence, forced open by
       reset and test_mode
   * - ``u_bank_gate<j>``
     - the root gate's enable, or the BIST on tile j's banks

The sequencer decides advance two cycles ahead from the input buffers'
occupancy and the output buffer's room, and the decision is carried in
registers to one beside each gate. The gate's clock arrives ahead of the
tile's registers, and an enable from the sequencer itself would arrive late.
Inside the tile, clock gates hold the parameter registers, the accumulators
and every pipeline stage without valid data. In the top, each column's stream
registers are gated by their transfer, and a disabled tile's column registers
are stopped.

When the streams are empty every root gate is closed, and standard-cell power
must be at most 15% of full load. With two tiles enabled over APB the other
six stay stopped and unselected, and standard-cell power must be at most 35%
of full load. Both figures are taken from runs on the routed netlist.

9 Partitions, Floorplan and Budgets
===================================

9.1 Sizes
---------

The sizes are given in the following table. The first plan gave 26,000
cells a tile and 17,000 for the top's own logic. Since the one-lane tile is
off that plan (see below), the limits set cells to twice each level's
synthesized count, and sign-off allows 1.5 times that setting. The outline
of each level is held by a limit on its die area, set at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Part
     - Synthesized
     - Cells ceiling
     - Die area ceiling
   * - ``tmb_tile``
     - 55,428 cells
     - 111,000 in the limits, at most 166,500 synthesized
     - 14,600 um2 (92.448 x 157.68 um)
   * - ``tmb_top`` own logic
     - 47,769 cells
     - 96,000 in the limits, at most 144,000 synthesized
     - 208,000 um2 (557.604 x 372.87 um)
   * - SRAMs
     - 16,850 um2
     - 4 of 16.72 x 84 um and 16 of 16.72 x 42 um
     - inside the top's die area

The first synthesis counts the cells, and ``LANES`` is set within 1 to 2 to
come nearest the planned tile. If a one-lane tile is still off the plan, the
plan is corrected to the count. ``LANES`` = 2 would need 128-bit bank words,
which is a change of the memory plan.

The first synthesis counted a one-lane tile at 58,768 cells and 7,124 flops,
and synthesis at high effort gives 55,428 cells. The FP32 operators are 85%
of it, so a one-lane tile is off the planned 26,000 cells, and two lanes would
double it. ``LANES`` is therefore 1, and the planned tile is corrected to the
count. The top's own logic synthesizes to 47,820 cells and 19,141 flops at
the first plan's outline and to 47,769 cells at RTL freeze.
The counts are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Part
     - Cells
     - Flops
     - Area
   * - ``tmb_tile``
     - 55,428
     - 7,124
     - 7,578 um2
   * - ``tmb_top`` own logic
     - 47,820
     - 19,141
     - about 9,600 um2

9.2 Floorplan
-------------

The outline is about 3:2 and is rederived from the first synthesis. The
tiles are placed in four columns and two rows. Column i, counted from the
west, holds tile i in the south row and tile i + 4 in the north row, because
half 0 lanes 4i to 4i + 3 feed tile i and half 1 the same lanes feed tile
i + 4. Each tile starts at 58% utilization, and the plan's tile of 58 x
108 um implies a mean cell of about 0.14 um2. The outline is derived in the
following table for both tile sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 26,000 cells a tile
     - 43,000 cells a tile
   * - Tile
     - 58 x 108 um
     - 77 x 134 um
   * - Column: tile, 6 um gap, bank, 12 um channel
     - 92.7 um
     - 111.7 um
   * - West block: two SRAM columns and a 12 um channel
     - 45.4 um
     - 45.4 um
   * - Width
     - about 410 um
     - about 485 um
   * - Height: two rows, 12 um channel, 40 um strip
     - about 275 um
     - about 327 um

At the synthesized size the tile's area after the scan swap is about
8,500 um2, so its core is 92.448 x 157.68 um (58.1% at the floorplan). A
column is then 130.9 um wide (tile, 6 um gap, bank, 11.8 um channel), and the
die is 557.604 x 372.87 um, a ratio of 1.50. The grid steps are 0.432 um in x
and 2.16 um in y, so that each tile bank pin and its SRAM pin share an M4
track.

A tile's bank pair stands east of it as a column of two 16.72 x 42 um
macros in R0 orientation, whose pins are on their west edge and face the
tile across a 6 um gap. The gap holds the bank multiplexers and hold
buffers. Channels between tiles are at most 12 um wide, between a bank column
and the next tile and between the rows. The channel between the rows holds
no cells but the north tiles' root gates and their enable registers, each
abutting a tap near the tile's clock pin. The north tiles' pins all face
that channel, and repair buffers standing in it left the router unable to
turn wires round the tiles' corners. Global routing keeps every track of the
channel, since no pin there needs access, and 25% of the tracks elsewhere.
The checkpoint staging and parameter-set registers of the north tiles of
columns 1 to 3 are held to the logic channel west of their column, within
24 um of the row channel, so that their wires run along the row channel
under their own tile alone. Column 0's are left to the placer, because the
logic channel west of column 0 holds the checkpoint store's logic. A strip about 40 um high along the
south edge holds the stream registers, the column logic and the output
gathering under each column. The west block holds the four checkpoint SRAMs
in two columns, the western one mirrored (MY) and the eastern one in R0, with
their pins facing a 12 um logic channel, and beneath it the sequencer, the
APB registers and the BIST controller near the west-edge pins.

All four streams sit on the south edge in the network interface's lane order,
with channel 0 at the west end. The pins of lanes 4i to 4i + 3 of fwd, rev
and grad (4 x (32 + 48 + 32) = 448 pins) lie below column i, and the
checkpoint pins at the west end. APB, test and clock pins are on the west
edge. The tile's stream, control and scan pins are on its south edge and its
bank pins on its east edge, in the order of the SRAM pins. Signals route on
M1 to M6 in the tile and M1 to M7 in the top, and the top uses M7 over the
tiles to reach the north row. M8 and M9 carry power only.

9.3 Power grid and IR drop
--------------------------

The tile's grid is M1 and M2 rails with M5 and M6 straps, and its supply
pins are the M6 straps. The top adds M5 straps over the SRAMs, M7 straps over
the whole die that join the tiles' M6 pins, and an M8 and M9 mesh. VDD and
VSS bumps form a 50 um checkerboard over the whole block, about 8 x 5 sites
on the smaller outline, and each bump is given to sign-off as source points
on the M9 straps under its pad.

The M8 and M9 straps are 2 um wide (the M8 width limit), with a VDD and VSS
pair every 6.25 um. A bump column has its VDD strap 1.5625 um west of the
bump centre and its VSS strap as far east, so each 16 um pad covers three
straps of its own net. M9's sheet resistance dominates the top's drop. A
mesh of 1.6 um pairs every 25 um read 3.7%, and this mesh reads 1.4% on VDD
and 1.6% on VSS.

The limit is 3% per rail at 1.25 times full-load power. Static drop is
proportional to current, so this is 3% / 1.25 = 2.4% at full-load power. The
drops of the two levels add, so the budget is shared as 1.8% for the top and
0.6% for the tile. The analysis takes each SRAM at 2.5 mW when accessed every
cycle. The SRAM Liberty's clock-pin energy gives about 2.4 mW at 900 MHz, and
the sign-off configuration adds the difference as macro power.

9.4 Timing budgets
------------------

The port budgets are given in the following table at the 1.111 ns period.
The part inside is what remains for the engine's own first or last register
stage, before the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port
     - Outside
     - Inside
     - Period
   * - fwd, rev, grad
     - 45%, 500 ps
     - 611 ps
     - 1.111 ns
   * - ckpt
     - 40%, 444 ps
     - 667 ps
     - 1.111 ns
   * - tile ports
     - 40%, 444 ps
     - 667 ps
     - 1.111 ns
   * - irq
     - 50%, 556 ps
     - 556 ps
     - 1.111 ns
   * - APB
     - 50%, 5 ns
     - 5 ns
     - 10 ns
   * - scan ports in shift
     - 50%, 5 ns
     - 5 ns
     - 10 ns

The longest top path into a north-row tile runs from the column register in
the strip, about 250 um, within the 444 ps outside the tile. The bank gates'
branch is balanced to the tile's mean register arrival, which is its clock
pin plus the tile's own insertion delay (up to about 300 ps at SS), because
bank read data launched from an early bank clock, with 218 ps clock to
output, would otherwise miss hold at the tile's registers. The SRAM's own
50 ps hold is then met by hold buffers in the gap, and the tile's SDC gives
bank read data a minimum input delay taken from the planned bank clock
arrival. Flat timing across the levels is checked on both routed netlists
with their parasitics.

9.5 Scan
--------

Every register is on a scan chain of at most 500 flops, and all chains of
both levels lie within 10% of each other in length. Each level's chain count
is its flop count divided by 455, rounded up, which leaves 10% of headroom for
a later fix. With N chains at this rule every chain holds between
455 (N - 1) / N and 455 flops, so levels of 10 chains or more are balanced
within 10%. A later fix may fill that headroom, so the floorplan check takes
any count from the flops divided by 500 to the flops divided by 455, both
rounded up. The tile's count is fixed in its RTL ports (``TILE_CHAINS``) from
the first synthesis, and the top's scan ports carry every chain of both
levels, ``TOP_CHAINS`` + 8 ``TILE_CHAINS`` in all. No chain, and no run of
one clock within a chain, ends on a synchronizer's first stage, which feeds its
second stage alone.

In release 1.0 the tile has 7,124 flops in 16 chains of 445 or 446, and the
top 19,141 flops in 43 chains of 445 or 446, so the scan ports carry
43 + 8 x 16 = 171 chains and every chain lies within 2% of the others. The record of
section 11 adds 17 flops to the top, and its 19,158 flops still make 43 chains
by this rule. The delay buffers of section 12.1 add 180 flops to the tile,
whose 7,304 flops fill its 16 chains with 456 or 457 each. The few registers clocked by ``apb_pclk`` end the first top
chains (three in the layout of commit 5591e04), each behind a lockup latch,
because a chain of their own would break the balance. The shift constraints
keep the two clocks asynchronous, so the latch paths are timed by a script of the project's own with the crossing's
exceptions taken off.

10 RTL Freeze
=============

The RTL of release 1.0 is frozen at commit 88b1248. The first full sign-off
of both levels called for no further RTL change, and its remaining misses at
the top were in layout, constraints and the sign-off configuration. From the
freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, and the commit that makes it names that reason. Testbenches,
constraints and layout scripts can still change.

The TLAST error record of section 11 entered ``rtl/`` at commit f06b01e, and
the testbench of release 1.1 replaced ``tb/`` in the same commit. That
testbench is locked, so the sign-off's ``lock`` check fails on any change to
it. A later RTL change needs a reason from a power or timing report, and is
proved by equivalence or by the locked testbench.

11 TLAST Error Record
=====================

Release 1.0 tells software only that a TLAST error stopped the engine. From
release 1.1 on, the read-only core-domain register ``TLAST_INFO`` at 0x01C
records the streams and the beat of the first offending transfer, and ``ID``
reads 0x544D4202 in place of 0x544D4201 so that software can tell the
releases apart. The register's fields, timing and rules are given in the
interface specification, sections 3.6, 5.2 and 6. The ports and the tile do
not change.

11.1 Logic
----------

The record lives in ``tmb_sequencer``. It is judged one core cycle after the
offending transfer, from registers only, because the handshake fanout from
``fwd_tvalid`` and ``rev_tvalid`` to the column slices is the top's tightest
setup class (+23.8 ps at SS in run release-2) and must gain no load. The
sequencer's registered transfers ``fwd_edge`` and ``rev_edge`` already exist,
and two ungated flops hold ``fwd_tlast`` and ``rev_tlast`` of the previous
cycle. The fwd and rev positions have then moved past the offending beat, so
the beat is the position less one. The checkpoint store sets its own error
flag at the transfer's edge, one edge ahead of the sequencer's
``tlast_error``, so judging fwd and rev one cycle late lines all three streams
up on the cycle of the transfer.

The ckpt beat counter lives in ``tmb_ckpt_store``, which gives its count to
the sequencer. The ckpt beat is that count less one. One cycle after a
transfer on beat 527 the counter has wrapped to 0, so a count of 0 is taken
as beat 527.

The record is 15 flops (three flags and a 12-bit beat). They are written when
no flag is set yet and an offending transfer is seen, and a core reset clears
them with priority over that write. No other gate opens on a core reset or
the capture, so the record has a clock gate of its own,
``u_sequencer.u_record_gate``, enabled by a core reset or the capture and
opened by ``test_mode``. ``tmb_apb_regs`` maps word 7 as a read-only
core-domain register and holds the ``ID`` value. The record's flops and its
gate are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Item
     - Count
     - Clock
   * - record flags and beat
     - 15
     - ``u_sequencer.u_record_gate``
   * - registers of ``fwd_tlast`` and ``rev_tlast``
     - 2
     - ``core_clk``, ungated
   * - ``u_sequencer.u_record_gate``
     - 1
     - ``core_clk``, ungated

All 17 flops are scan flops on the top's ``core_clk`` chains.

11.2 Build
----------

Release 1.1 built the record by an ECO on the routed top of release 1.0,
which left the RTL, the scripts and the tile of release 1.0 as they were. Its
stage and sign-off configuration stay buildable at the tag ``v1.1``, and the
run record *ECO 1: TLAST error record on the routed top* gives their details
and figures. From release 1.2 on the record is part of the RTL, and the
ordinary flow builds it with the rest of the top.

12 Release 1.2: Power and Area Recovery
=======================================

Release 1.2 rebuilds both levels from RTL with less power and fewer cells.
Its function, registers, identifier, outlines, pins, macro places and power
grid are those of release 1.1. Its targets are given in the following table,
beside the figures of release 1.1 from its release run release-4 (sign-off
runs signoff-tile-10 and eco1-full-6, with the project's own scripts on the
same build).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power at TT on the full-load workload, top with its tiles
       (``power_mw``)
     - 362.4 mW
     - at most 331 mW
   * - Placed cells of the top's own logic, without tap, fill and decap
       (``placed_cells``)
     - 113,334
     - at most 85,000
   * - Setup at SS and hold at FF in each level's sign-off
     - +31.2 ps and +16.7 ps in the tile, +20.5 ps and +11.9 ps in the top
     - at least +15 ps and +10 ps
   * - Flat setup at SS and hold at FF across both levels
     - +17.1 ps and +11.9 ps
     - at least +10 ps each
   * - SLVT share of all cells of both levels
     - 10.8%
     - at most 10.8%

12.1 Changes
------------

The lane's operand delay lines in ``tmb_gradient`` are circular buffers
(``tmb_delay_buffer``) in place of shift registers. Each buffer writes one
entry a cycle, behind its own enable, and each stage that is read has a tap
register loaded under that stage's enable from the entry that the slot
selects. The slot ring advances on every edge and comes out of the tile's
core reset at entry 0. This holds the same value as the shift register in
every cycle, because the token pipeline never stalls and the tile's root
clock gate stops the ring with the rest of the tile. The depths and taps are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Line
     - Written at stage
     - Depth
     - Taps (stage, age)
   * - v (16 bits)
     - 0
     - 13
     - 6 (6), 12 (12), 14 (14)
   * - gy (16 bits)
     - 0
     - 11
     - 12 (12)
   * - x
     - 4
     - 11
     - 12 (8), 16 (12)
   * - q
     - 6
     - 7
     - 7 (1), 14 (8)
   * - a
     - 7
     - 4
     - 8 (1), 12 (5)
   * - b
     - 7
     - 6
     - 14 (7)

At the top, design repair at global routing leaves out the router's
crosstalk buffering of nets over the hardened tiles, which no limit asks for,
and the final stage's hold repair buffers only endpoints under its margin.
The channel between the tile rows holds no repair cell (section 9.2). The
tile is laid out without SLVT cells, its tree's leaves aim at 60 ps at SS so
that most clock gates drive their registers directly, and its final stage
mends hold on the extracted wires at a 17 ps margin after a 15 ps margin at
the tree. At both levels the final stage gives a driver of a net over the
slew limit the strongest buffer of its own threshold class, and takes out a
near-critical path's hold buffers, scan data pins included, as far as its
hold allows. At the top a path counts as near-critical under 60 ps of setup
in the stage's own timing, which takes the port budgets from a reference
register chosen over both corners and read the checkpoint stream's port
paths at least 29 ps better than sign-off. The figures that release 1.2 reaches, and what is not met, are given in the
run record *Power and Area Recovery 1.2*.
