.. ============================================================================
.. interface.rst : ports, streams and registers of tmb_top
.. ============================================================================

==========================
Interface of the Engine
==========================

1 Overview
==========

The engine ``tmb_top`` has three AXI4-Stream inputs, one AXI4-Stream output,
an APB3 register port, an interrupt and the scan ports. The streams and the
interrupt are synchronous to ``core_clk`` and the APB port to ``apb_pclk``,
which is asynchronous to it. The engine works on sequences of 2,048 tokens and
64 channels, each of which is sent as two passes of 32 channels, pass 0
(channels 0 to 31) and then pass 1 (channels 32 to 63). Every stream carries
the passes in this order, one after the other, and marks the last beat of each
pass with TLAST.

Each beat is transferred at a rising edge of ``core_clk`` at which both tvalid
and tready are high. The AXI4-Stream rules apply, and the sections below add
what is particular to this engine.

This specification describes release 1.2, whose ports and registers are
those of release 1.1. Release 1.1 added the register ``TLAST_INFO`` and a new
``ID`` value (sections 3.6 and 5.2) to the ports and registers of release 1.0,
and from release 1.2 on both are part of the RTL.

2 Top Ports
===========

The following table lists every port of ``tmb_top``. The budget is the part of
the clock period that the port's outside logic may use, given as the input or
output delay relative to its clock. ``SCAN_PORTS`` is set in ``rtl/tmb_pkg.sv``
as ``TOP_CHAINS + 8 * TILE_CHAINS``.

.. list-table::
   :header-rows: 1
   :widths: 22 9 6 11 11 41

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     -
     - core clock, 900 MHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     -
     - core reset, active low, asserted asynchronously
   * - ``apb_pclk``
     - 1
     - in
     -
     -
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - 1
     - in
     - async
     -
     - APB reset, active low, asserted asynchronously
   * - ``fwd_tvalid``
     - 1
     - in
     - core_clk
     - 45%
     - forward stream valid
   * - ``fwd_tready``
     - 1
     - out
     - core_clk
     - 45%
     - forward stream ready
   * - ``fwd_tdata``
     - 512
     - in
     - core_clk
     - 45%
     - forward keys and values
   * - ``fwd_tlast``
     - 1
     - in
     - core_clk
     - 45%
     - last beat of a pass
   * - ``rev_tvalid``
     - 1
     - in
     - core_clk
     - 45%
     - reverse stream valid
   * - ``rev_tready``
     - 1
     - out
     - core_clk
     - 45%
     - reverse stream ready
   * - ``rev_tdata``
     - 768
     - in
     - core_clk
     - 45%
     - reverse keys, values and output gradients
   * - ``rev_tlast``
     - 1
     - in
     - core_clk
     - 45%
     - last beat of a pass
   * - ``ckpt_tvalid``
     - 1
     - in
     - core_clk
     - 40%
     - checkpoint stream valid
   * - ``ckpt_tready``
     - 1
     - out
     - core_clk
     - 40%
     - checkpoint stream ready
   * - ``ckpt_tdata``
     - 128
     - in
     - core_clk
     - 40%
     - parameters and checkpoints
   * - ``ckpt_tlast``
     - 1
     - in
     - core_clk
     - 40%
     - last beat of a pass
   * - ``ckpt_tuser``
     - 1
     - in
     - core_clk
     - 40%
     - parameter beat
   * - ``grad_tvalid``
     - 1
     - out
     - core_clk
     - 45%
     - gradient stream valid
   * - ``grad_tready``
     - 1
     - in
     - core_clk
     - 45%
     - gradient stream ready
   * - ``grad_tdata``
     - 512
     - out
     - core_clk
     - 45%
     - key, value and parameter gradients
   * - ``grad_tlast``
     - 1
     - out
     - core_clk
     - 45%
     - last beat of a pass
   * - ``grad_tuser``
     - 1
     - out
     - core_clk
     - 45%
     - parameter-gradient beat
   * - ``apb_psel``
     - 1
     - in
     - apb_pclk
     - 50%
     - APB select
   * - ``apb_penable``
     - 1
     - in
     - apb_pclk
     - 50%
     - APB enable
   * - ``apb_pwrite``
     - 1
     - in
     - apb_pclk
     - 50%
     - APB write
   * - ``apb_paddr``
     - 12
     - in
     - apb_pclk
     - 50%
     - APB byte address
   * - ``apb_pwdata``
     - 32
     - in
     - apb_pclk
     - 50%
     - APB write data
   * - ``apb_prdata``
     - 32
     - out
     - apb_pclk
     - 50%
     - APB read data
   * - ``apb_pready``
     - 1
     - out
     - apb_pclk
     - 50%
     - APB ready
   * - ``apb_pslverr``
     - 1
     - out
     - apb_pclk
     - 50%
     - APB error
   * - ``irq``
     - 1
     - out
     - core_clk
     - 50%
     - interrupt, active high, level
   * - ``scan_en``
     - 1
     - in
     - core_clk
     - 50% of 10 ns
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     -
     - test mode, holds every clock gate open
   * - ``scan_in``
     - SCAN_PORTS
     - in
     - core_clk
     - 50% of 10 ns
     - scan chain inputs
   * - ``scan_out``
     - SCAN_PORTS
     - out
     - core_clk
     - 50% of 10 ns
     - scan chain outputs

Every output is driven from a register, and every tready is also gated by
the core reset (section 3.1). Every stream and APB input is captured in a
register at its first edge. The stream ports lie on the south
edge with channel 0 at the west end, and the other ports on the west edge
(section 2.1).
``scan_in[TOP_CHAINS + j * TILE_CHAINS +: TILE_CHAINS]`` and the same slice of
``scan_out`` belong to the chains of ``u_tile<j>``, and the lowest
``TOP_CHAINS`` bits to the top's own chains. In functional mode ``scan_en``
and ``test_mode`` are low.

2.1 Pin Order
-------------

The stream pins are on M5 along the south edge, in the lane order of section
3.2. The checkpoint lanes come first at the west end, and the fwd, rev and
grad lanes 4i to 4i + 3 lie under column i, lane by lane, so channel 0 of
every half enters at the west end of its stream. The fwd, rev and grad
handshakes enter in the channel between columns 1 and 2, near the middle of the
edge, because each of them reaches all four columns in the same cycle. The
clock, reset, APB, interrupt and test pins are on M4 along the west edge,
below the checkpoint SRAMs, with the scan pins last in chain order.

The pins are placed in the order of the following table, from the west end of
the south edge and from the south end of the west edge. A row with an entry
under "Repeated for" is repeated for each value of its index in ascending
order, and its pins follow one another within each repetition. The supply
pins are straps of the power grid and are not listed. Every other port
appears exactly once. The pin table of the hand-off views is written from the
final layout and checked against this order.

.. list-table::
   :header-rows: 1
   :name: pin-order-tmb_top
   :widths: 8 7 13 38 11 23

   * - Edge
     - Layer
     - Repeated for
     - Pins
     - Bit order
     - Placement
   * - south
     - M5
     - l = 0 to 1
     - ``ckpt_tdata[64l+63:64l]``
     - lowest first
     - checkpoint lanes, pass channels 2m and 2m + 1
   * - south
     - M5
     -
     - ``ckpt_tlast``, ``ckpt_tready``, ``ckpt_tuser``, ``ckpt_tvalid``
     -
     - checkpoint handshake
   * - south
     - M5
     - l = 0 to 3
     - ``fwd_tdata[32l+31:32l]``, ``rev_tdata[48l+47:48l]``,
       ``grad_tdata[32l+31:32l]``
     - lowest first
     - under column 0
   * - south
     - M5
     - l = 4 to 7
     - ``fwd_tdata[32l+31:32l]``, ``rev_tdata[48l+47:48l]``,
       ``grad_tdata[32l+31:32l]``
     - lowest first
     - under column 1
   * - south
     - M5
     -
     - ``fwd_tlast``, ``fwd_tready``, ``fwd_tvalid``, ``rev_tlast``,
       ``rev_tready``, ``rev_tvalid``, ``grad_tlast``, ``grad_tready``,
       ``grad_tuser``, ``grad_tvalid``
     -
     - channel between columns 1 and 2
   * - south
     - M5
     - l = 8 to 11
     - ``fwd_tdata[32l+31:32l]``, ``rev_tdata[48l+47:48l]``,
       ``grad_tdata[32l+31:32l]``
     - lowest first
     - under column 2
   * - south
     - M5
     - l = 12 to 15
     - ``fwd_tdata[32l+31:32l]``, ``rev_tdata[48l+47:48l]``,
       ``grad_tdata[32l+31:32l]``
     - lowest first
     - under column 3
   * - west
     - M4
     -
     - ``core_rst_n``, ``core_clk``, ``apb_presetn``, ``apb_pclk``
     -
     - clocks and resets, at the south end
   * - west
     - M4
     -
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     -
     - APB controls
   * - west
     - M4
     -
     - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``
     - lowest first
     - APB address and data
   * - west
     - M4
     -
     - ``apb_pready``, ``apb_pslverr``, ``irq``, ``test_mode``, ``scan_en``
     -
     - APB response, interrupt and test controls
   * - west
     - M4
     - k = 0 to 170
     - ``scan_in[k]``, ``scan_out[k]``
     -
     - scan chain k, for ``SCAN_PORTS`` = 171

3 Streams
=========

3.1 Handshake
-------------

Every tready of the engine comes from a register, gated by the core reset,
and never depends on the tvalid of the same cycle. ``grad_tvalid`` and the
grad payload also come from registers, and once ``grad_tvalid`` is high it
stays high with a stable payload until the beat is transferred. The engine may lower an input's
tready at any time without a transfer.

No input beat is transferred while the logic behind the port is in reset or
the memory BIST runs, because every tready is low then. Every tready falls
as soon as ``core_rst_n`` falls, so no input beat is transferred once the
core reset has asserted. ``grad_tvalid`` falls at the first core_clk edge
after ``core_rst_n`` falls, so a grad beat can still be transferred at that
edge. A sender may keep tvalid high through a reset or a BIST run. The beat is then transferred at the first edge at which
tready is high, which is a normal transfer.

3.2 Lanes and channels
----------------------

A token beat has 16 lanes. Lane l of half h (0 or 1) of a token holds channel
16h + l of the pass, which is channel 32p + 16h + l of the sequence in pass p.
Tile j (0 to 7) handles channels 4j to 4j + 3 of each pass, so half 0 feeds
tiles 0 to 3 and half 1 feeds tiles 4 to 7. Column i (0 to 3) holds tile i in
the south row and tile i + 4 in the north row, and lanes 4i to 4i + 3 of both
halves belong to it.

Every field is packed with the first-named value in the upper bits. A BF16
value takes 16 bits and an FP32 value 32 bits. The lane layouts are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 50

   * - Stream
     - Lane bits
     - Lane contents
     - Field bits within the lane
   * - fwd
     - 32l + 31 : 32l
     - {v, k}, BF16
     - v 31:16, k 15:0
   * - rev
     - 48l + 47 : 48l
     - {gy, v, k}, BF16
     - gy 47:32, v 31:16, k 15:0
   * - grad, token beat
     - 32l + 31 : 32l
     - {gv, gk}, BF16
     - gv 31:16, gk 15:0
   * - grad, parameter beat
     - 64l + 63 : 64l
     - {gu, gw}, FP32, l = 0 to 7
     - gu 63:32, gw 31:0
   * - ckpt, parameter beat
     - 64i + 63 : 64i
     - {u, w}, FP32, i = 0 or 1
     - u 63:32, w 31:0
   * - ckpt, checkpoint beat
     - 64i + 63 : 64i
     - {b, a}, FP32, i = 0 or 1
     - b 63:32, a 31:0

3.3 Beat order within a pass
----------------------------

A pass covers 32 chunks of 64 tokens, and chunk c holds tokens 64c to
64c + 63. All streams send the chunks from 31 down to 0. The beats of one pass
are numbered from 0 and their order is given in the following table, for
chunk c, token t = 64c + s (s = 0 to 63) and half h.

.. list-table::
   :header-rows: 1
   :widths: 9 11 50 30

   * - Stream
     - Beats
     - Beat number
     - TLAST and TUSER
   * - fwd
     - 4,096
     - 128 (31 - c) + 2s + h, tokens ascending
     - tlast on beat 4,095
   * - rev
     - 4,096
     - 128 (31 - c) + 2 (63 - s) + h, tokens descending
     - tlast on beat 4,095
   * - ckpt
     - 528
     - parameter beat m (0 to 15) is beat m, checkpoint beat m of
       checkpoint c is beat 16 + 16c + m
     - ckpt_tuser on beats 0 to 15, tlast on beat 527
   * - grad
     - 4,100
     - token beats numbered as rev, then parameter-gradient beat b (0 to 3)
       is beat 4,096 + b
     - grad_tuser on beats 4,096 to 4,099, grad_tlast on beat 4,099

A sequence is therefore 8,192 fwd beats, 8,192 rev beats, 1,056 ckpt beats
and 8,200 grad beats.

Parameter beat m of the checkpoint stream holds {u, w} of pass channels 2m
(lane 0) and 2m + 1 (lane 1). Checkpoint beat m of checkpoint c holds {b, a}
of the same two channels, where checkpoint c is (a(64c - 1), b(64c - 1)), the
state just before token 64c. Checkpoint 0 is used as it is sent and is
normally zero.

Parameter-gradient beat b holds {gu, gw} of pass channel 4l + b in lane l
(0 to 7), which is channel b of tile l.

3.4 Rates
---------

At full load every tile takes one channel-token per cycle, so fwd, rev and
grad carry one beat every two cycles and the checkpoint stream 528 beats in
each 8,192 cycles. A sequence takes 64 slots of 256 cycles in steady state,
plus ``GR_PASS_GAP_TOKENS`` groups of 4 cycles at each of its two pass
changes, which is 16,392 cycles with one gap token. With the four-beat output
buffer, back-to-back sequences at full rate take 16,467 or 16,468 cycles from
one sequence's last grad beat to the next one's, which is what the workload
run measures. A lone sequence also needs the first pass's 528 checkpoint
beats before it starts and the pipeline's fill and drain, and takes 17,349
cycles at full rate from its first beat offered to its last grad beat.

The engine starts a pass's first recompute slot only when the pass's
checkpoints and parameters are all loaded, so the checkpoint stream runs ahead
of the forward stream. It may run ahead by both passes of one sequence (1,056
beats) without any forward beat being sent. The engine takes at most 260 fwd
beats more than rev beats (two chunks and the input buffer), because a slot
ends only when both its recompute and its gradient side have taken their 64
tokens. A sender must
therefore offer each stream without waiting for the acceptance of another.

3.5 Tile enables
----------------

Tile enables are taken from ``CTRL.tile_enable`` at the start of each
sequence (its first recompute slot). The input lanes of a disabled tile are
accepted and never used, and the disabled tile's lanes in every grad beat of
the sequence are zero, in token beats and in parameter-gradient beats. The
number and order of beats do not change. Any value of ``tile_enable``,
including zero, is allowed.

A sequence whose enables differ from those of the running sequence starts
only after the running sequence has delivered its last grad beat, so the two
never share a slot. This costs throughput and never changes a result.

3.6 TLAST errors
----------------

The engine counts the beats of each input stream within its pass. fwd and rev
must carry tlast on beat 4,095 and ckpt on beat 527, and on no other beat.
``ckpt_tuser`` is not checked, because the beat number decides what a
checkpoint beat holds. A missing or unexpected tlast on any input stream sets
``STATUS.tlast_error`` and ``IRQ_STATUS.tlast_error``, and ``irq`` rises if
``CTRL.irq_en_tlast_error`` is set.

From then on the engine takes no input. Every tready is low from the fourth
core_clk edge after the offending transfer at the latest, and the offending
beat and every beat accepted after it are never used. Results of tokens that
had already entered the tiles can still leave on the grad stream, but no
further grad_tlast is guaranteed. The engine stays stopped until a core
reset, after which the sender must restart every stream at the first beat of
pass 0 of a new sequence.

The first error is recorded in ``TLAST_INFO``, which release 1.0 lacks. An
offending transfer is one whose tlast breaks the rule above. ``TLAST_INFO`` is
written once, for the earliest ``core_clk`` edge at which an offending
transfer took place on any input stream. Every stream with an offending
transfer at that edge gets its flag, and ``TLAST_INFO.beat`` is the beat
number within its pass (section 3.3) of the offending transfer on the first
flagged stream in the order fwd, rev, ckpt. Offending transfers at later edges
change nothing.

The edges at which the error shows in each register are given in the
following table, counted from the edge E of the offending transfer.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stream
     - ``STATUS.tlast_error``
     - ``TLAST_INFO``
     - ``IRQ_STATUS.tlast_error``
     - ``irq``, if enabled
   * - fwd, rev
     - E
     - E + 1
     - E + 1
     - E + 2
   * - ckpt
     - E + 1
     - E + 1
     - E + 2
     - E + 3

After a core reset, ``irq`` also waits for CTRL to reach the core domain
(section 4).

For a fwd or rev error there is therefore one core cycle in which
``STATUS.tlast_error`` is 1 and ``TLAST_INFO`` still reads 0. ``TLAST_INFO``
is never written later than ``IRQ_STATUS.tlast_error``, so the record is in
place when ``irq`` rises. A read of ``TLAST_INFO`` that follows a read of
``STATUS`` showing ``tlast_error`` finds the record, because the two reads
are answered many core cycles apart (section 5.2).

Only a core reset clears ``TLAST_INFO``. An APB reset, a write to
``IRQ_STATUS`` and a BIST run leave it unchanged.

4 Resets
========

Both resets are asserted asynchronously and released synchronously to their
own clock. Each must be held low for at least four ``apb_pclk`` cycles
(40 ns). At power-up both are asserted with both clocks running.

The effect of each reset alone is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Core reset alone
     - APB reset alone
   * - Streams
     - Every tready falls as soon as ``core_rst_n`` falls, so no input beat
       is transferred once the core reset has asserted. ``grad_tvalid`` falls
       at the first core_clk edge after ``core_rst_n`` falls, so a grad beat
       can still be transferred at that edge. Every accepted input beat, held
       checkpoint, parameter set and undelivered result is discarded.
     - Unaffected. A running sequence finishes with the enables that it
       copied at its start.
   * - After release
     - Every tready rises at the latest at the 8th core_clk edge after
       ``core_rst_n`` rises. The sender restarts every stream at the first
       beat of pass 0 of a new sequence, and the receiver of grad discards
       the partial grad output of the interrupted sequence.
     - The APB end re-sends CTRL (now at its reset value) to the core
       domain, so every sequence that starts after CTRL arrives uses every
       tile.
   * - Registers
     - ``CTRL`` keeps its value and is re-sent to the core domain after the
       release. ``STATUS``, ``BIST_FAIL``, ``IRQ_STATUS``, ``SEQ_COUNT`` and
       ``TLAST_INFO`` return to their reset values. A running BIST stops.
     - ``CTRL`` returns to its reset value. The core-domain registers keep
       their values.
   * - APB accesses
     - An access that needs the core domain completes with PSLVERR while
       ``STATUS.core_in_reset`` is 1 (section 5.3).
     - An access in progress is abandoned with the reset.
   * - irq
     - Low during the reset, and low after it until an enabled event.
     - Low once the re-sent CTRL has cleared the interrupt enables.

CTRL reaches the core domain within 16 ``apb_pclk`` cycles after either
reset is released. After a core reset, ``STATUS.core_in_reset`` falls then,
and until then the core domain holds every tile enabled and every interrupt
disabled, so an enabled event in that time raises ``irq`` only when CTRL
arrives. After an APB reset alone, and while the APB domain is held in
reset, the core domain keeps its own copy, and a sequence that starts
before CTRL arrives uses that copy. A sequence offered in the first cycle
after a core reset still uses the enables held in CTRL, because its first
recompute slot waits for pass 0's 528 checkpoint beats, which take longer
than the re-send while ``apb_pclk`` runs at 20 MHz or more.

5 APB Registers
===============

5.1 Access rules
----------------

The APB port follows the APB3 protocol. Registers are 32 bits wide and are
decoded from ``apb_paddr[11:2]``, and ``apb_paddr[1:0]`` is ignored. Reserved
bits read as 0 and ignore writes. ``apb_prdata`` is zero with PSLVERR and in
write transfers.

``CTRL`` and ``ID`` live in the APB domain, and every other register in the
core domain. An access that needs the core domain is carried by a toggle
handshake, and ``apb_pready`` stays low while it runs, for at most 16
``apb_pclk`` cycles. Every other access completes without wait states. An
access that starts at the first ``apb_pclk`` edge after ``apb_presetn`` rises
takes one wait state. After an APB reset a core-domain access also waits
until the APB end has re-sent CTRL. A ``CTRL`` write needs the core domain, because it completes only once the core
domain holds the new value, but a ``CTRL`` read does not. A write to a
read-only register and any access to an unmapped address complete with
PSLVERR and without effect. A write to a read-only register completes
without wait states.

5.2 Register map
----------------

The registers are listed in the following table. Access types are RO (read
only), RW (read and write), W1C (write 1 to clear) and W1S (write 1 to start,
reads as 0).

.. list-table::
   :header-rows: 1
   :widths: 9 14 10 10 12 45

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Field
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x544D4202
     - engine identifier (0x544D4201 in release 1.0)
   * - 0x004
     - CTRL
     - 7:0
     - RW
     - 0xFF
     - ``tile_enable``, bit j enables ``u_tile<j>``
   * -
     -
     - 8
     - RW
     - 0
     - ``irq_en_seq_done``
   * -
     -
     - 9
     - RW
     - 0
     - ``irq_en_bist_done``
   * -
     -
     - 10
     - RW
     - 0
     - ``irq_en_tlast_error``
   * - 0x008
     - STATUS
     - 0
     - RO
     - 0
     - ``busy``, the engine holds an input beat, checkpoint, parameter set
       or result that has not yet left on grad
   * -
     -
     - 1
     - RO
     - 0
     - ``bist_busy``, the BIST runs
   * -
     -
     - 2
     - RO
     - 0
     - ``bist_done``, a BIST has finished since the last start or core reset
   * -
     -
     - 3
     - RO
     - 0
     - ``bist_fail``, ``bist_done`` and a bit of ``BIST_FAIL`` set
   * -
     -
     - 4
     - RO
     - 0
     - ``tlast_error``, input stopped by a TLAST error until the next core
       reset
   * -
     -
     - 5
     - RO
     - 1
     - ``core_in_reset``, the core domain is in reset or has not yet
       received CTRL after its reset (section 5.3)
   * - 0x00C
     - BIST
     - 0
     - W1S
     - 0
     - ``start``, starts the memory BIST
   * - 0x010
     - BIST_FAIL
     - 19:0
     - RO
     - 0
     - one bit per SRAM, set when its test failed (bit 2j + k is
       ``u_bank<j>_<k>``, bit 16 + i is ``u_ckpt<i>``)
   * - 0x014
     - IRQ_STATUS
     - 0
     - W1C
     - 0
     - ``seq_done``, a sequence delivered its last grad beat
   * -
     -
     - 1
     - W1C
     - 0
     - ``bist_done``, a BIST finished
   * -
     -
     - 2
     - W1C
     - 0
     - ``tlast_error``, an input TLAST error occurred
   * - 0x018
     - SEQ_COUNT
     - 31:0
     - RO
     - 0
     - sequences whose last grad beat has been transferred since the core
       reset, wrapping
   * - 0x01C
     - TLAST_INFO
     - 0
     - RO
     - 0
     - ``fwd``, an offending transfer on fwd at the recorded edge
       (section 3.6)
   * -
     -
     - 1
     - RO
     - 0
     - ``rev``, an offending transfer on rev at the recorded edge
   * -
     -
     - 2
     - RO
     - 0
     - ``ckpt``, an offending transfer on ckpt at the recorded edge
   * -
     -
     - 27:16
     - RO
     - 0
     - ``beat``, beat number within its pass of the offending transfer on
       the first flagged stream in the order fwd, rev, ckpt (0 to 4,095 on
       fwd and rev, 0 to 527 on ckpt)

``irq`` is high while any ``IRQ_STATUS`` bit and its enable bit in ``CTRL``
are both set. With L the edge at which the last grad beat of a sequence is
transferred, ``IRQ_STATUS.seq_done`` and ``SEQ_COUNT`` change at L + 1 and
``irq`` at L + 2; ``irq`` follows a change of ``IRQ_STATUS`` or of the
interrupt enables one core_clk edge later, before the write that made it
completes. An ``IRQ_STATUS`` bit set by an event in the same core cycle as
a write of 1 that clears it stays set. A ``SEQ_COUNT`` read returns the value
at one core edge during the handshake, before or after a concurrent increment.

In release 1.0 the offset 0x01C is unmapped, and every access to it completes
with PSLVERR. A ``TLAST_INFO`` read returns all its fields as they stood
before one core edge during the handshake, the edge at which the core domain
takes its answer. A read whose answer is taken at the edge that writes the
record therefore returns 0, and every later read returns the record. The core
domain takes the answer of one access at least four ``apb_pclk`` periods
before it takes that of the next, because the next request leaves the APB end
only after the answer has crossed back and its transfer has completed.

5.3 Accesses during a core reset
--------------------------------

``STATUS.core_in_reset`` is 1 from the time the APB end sees the core reset
until the re-send of CTRL after its release has completed, within 16
``apb_pclk`` cycles of the release (section 4). During that time
the accesses are answered as in the following table. An access that the reset
catches during its handshake also completes with PSLVERR.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Answer
   * - ID read, CTRL read, BIST read
     - normal, without the core domain
   * - STATUS read
     - OKAY with the value 0x00000020
   * - CTRL write
     - PSLVERR, CTRL unchanged
   * - BIST write, BIST_FAIL, IRQ_STATUS, SEQ_COUNT and TLAST_INFO access
     - PSLVERR, no effect

A core-domain access in the first ``apb_pclk`` cycle after
``core_in_reset`` has fallen is served normally.

5.4 Memory BIST
---------------

A write of 1 to ``BIST.start`` runs March C- on the four checkpoint SRAMs
and on the banks of every tile enabled in ``CTRL.tile_enable``, all in
parallel. The elements are w0, up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0), r0 over the 256 addresses, with all-zero and all-one words.
The start clears ``BIST_FAIL`` and ``STATUS.bist_done``, and the run ends
within 3,000 core cycles. It then sets ``STATUS.bist_done``,
``IRQ_STATUS.bist_done`` and a ``BIST_FAIL`` bit for each SRAM that read a
wrong word. The banks of a disabled tile are not tested and their bits stay 0,
so a full test needs every tile enabled. A BIST leaves the memories' contents
undefined, and the engine is then idle as after a core reset.

The start write completes with PSLVERR, and nothing starts, while
``STATUS.busy`` or ``STATUS.bist_busy`` is 1 or the core domain is in reset.
A write of 0 has no effect.

6 Requests That Meet
====================

The outcome wherever two requests meet on one address or resource is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Input beat offered during a core reset or a BIST run
     - Not transferred (tready low). Transferred normally once tready rises.
   * - Input beat offered in the first cycle in which tready is high after a
       reset or BIST
     - Transferred at that edge, as any beat.
   * - APB access needing the core during a core reset
     - PSLVERR, no effect (section 5.3).
   * - APB write in its handshake when a core reset asserts
     - PSLVERR. A CTRL write leaves CTRL unchanged, and any other write's
       effect is cleared by the reset.
   * - APB write in its handshake when the APB reset asserts
     - Abandoned. CTRL ends at its reset value in both domains. A BIST start
       may or may not have started the BIST (``STATUS.bist_busy`` shows it),
       and an ``IRQ_STATUS`` write may or may not have cleared its bits.
   * - Two APB writes back to back
     - Applied in order, because each completes only after the core domain
       has taken it. The second CTRL value is the one that stays.
   * - CTRL write while a sequence runs
     - Interrupt enables apply when the write completes. Tile enables apply
       from the next sequence that starts. A write that completes before the
       first beat of a sequence is offered applies to that sequence.
   * - BIST start while a sequence runs, a checkpoint is held or a BIST runs
     - PSLVERR, nothing starts.
   * - Checkpoint beats of the next sequence while the running sequence
       still reads that pass's checkpoints
     - A pass's parameter and checkpoint beats of the next sequence wait until
       the running sequence's recompute has read checkpoint 0 of that pass,
       and its parameter beats also until the tiles have taken the pass's held
       set. The checkpoint stream's input buffer takes up to four such beats,
       and ``ckpt_tready`` then stays low. A checkpoint SRAM is thus never
       written and read in one cycle.
   * - Parameter beats of a pass while that pass's held parameter set has
       not yet been taken by the tiles
     - A pass's parameter and checkpoint beats of the next sequence wait until
       the running sequence's recompute has read checkpoint 0 of that pass,
       and its parameter beats also until the tiles have taken the pass's held
       set. The checkpoint stream's input buffer takes up to four such beats,
       and ``ckpt_tready`` then stays low. The tiles take the set with the
       pass's first recompute token.
   * - Recompute write and gradient read of one tile's banks
     - Never on one bank. In every cycle one bank of the pair is written and
       the other read, and they swap at each slot start.
   * - BIST and a tile on one bank
     - Never, because the BIST runs only while no sequence runs.
   * - Sequence with tile enables that differ from the running sequence's
     - Starts after the running sequence has delivered its last grad beat.
   * - grad_tready low
     - Every tile stops once the output buffer lacks room. No result is lost
       and the inputs back up.
   * - Missing reverse or forward beats while a slot has work on both sides
     - The side without input gets bubble tokens and the other side goes on.
       Tokens already in the tiles drain, so a sequence's results never wait
       for the next sequence's input.
   * - TLAST errors on two streams in one cycle
     - One error, handled as in section 3.6. ``TLAST_INFO`` flags both
       streams, and its beat is that of fwd, or of rev when fwd is not
       flagged.
   * - TLAST errors on all three streams in one cycle
     - One error. ``TLAST_INFO`` flags fwd, rev and ckpt, and its beat is
       that of fwd.
   * - TLAST errors on streams in different cycles
     - ``TLAST_INFO`` holds the earliest cycle's error alone. Later offending
       transfers change nothing.
   * - TLAST error in the cycle in which a core reset asserts
     - The reset wins. Its clear takes priority over the write of
       ``TLAST_INFO``, so the error is not recorded, and ``TLAST_INFO`` and
       ``STATUS.tlast_error`` leave the reset at 0. Only an offending
       transfer after the reset can set them.
   * - ``TLAST_INFO`` read whose answer is taken at the edge that writes the
       record
     - Returns 0, and the next read returns the record. Every field comes
       from the same edge, so a read never returns part of a record.
   * - ``TLAST_INFO`` read after a ``STATUS`` read that showed
       ``tlast_error``
     - Returns the record (section 5.2).
   * - IRQ_STATUS event and W1C of the same bit in one core cycle
     - The bit stays set.

7 Tile Ports
============

Every tile input is captured in a tile register at its first edge, and every
tile output comes from a tile register. The tile's SDC leaves 40% of the
period outside the tile for each port. The tile's clock is the top's gated
clock, so a tile cycle is one edge of that clock. A token is four tile cycles
with ``ctl_channel`` = 0, 1, 2, 3, and the data ports carry channel
``ctl_channel`` of the tile. The tile ports are listed in the following
table, for ``LANES`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 24 12 6 58

   * - Port
     - Width
     - Dir
     - Function
   * - ``core_clk``
     - 1
     - in
     - gated root clock
   * - ``core_rst_n``
     - 1
     - in
     - synchronous reset, registered once in the tile
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - scan controls
   * - ``scan_in``, ``scan_out``
     - TILE_CHAINS
     - in, out
     - scan chains
   * - ``ctl_channel``
     - 2
     - in
     - channel n of this cycle
   * - ``ctl_slot_start``
     - 1
     - in
     - with n = 0 of a slot's first token, valid or bubble; banks swap
   * - ``ctl_rc_valid``
     - 1
     - in
     - recompute token valid, for all four cycles of the token
   * - ``ctl_rc_chunk_first``
     - 1
     - in
     - first token of a recompute chunk (t mod 64 = 0), loads
       ``in_rc_ckpt``
   * - ``ctl_rc_pass_first``
     - 1
     - in
     - first token of a recompute pass (t = 1,984), ``in_param`` valid
   * - ``ctl_rc_pass``
     - 1
     - in
     - pass of the recompute token, selects the parameter set
   * - ``ctl_gr_valid``
     - 1
     - in
     - gradient token valid
   * - ``ctl_gr_chunk_first``
     - 1
     - in
     - first token of a gradient chunk (t mod 64 = 63)
   * - ``ctl_gr_pass_first``
     - 1
     - in
     - first token of a gradient pass (t = 2,047), carries and sums start
       at +0
   * - ``ctl_gr_pass_last``
     - 1
     - in
     - last token of a gradient pass (t = 0), gu and gw follow
   * - ``ctl_gr_pass``
     - 1
     - in
     - pass of the gradient token, selects the parameter set
   * - ``in_rc_data``
     - 32
     - in
     - {v, k}, BF16, from fwd
   * - ``in_rc_ckpt``
     - 64
     - in
     - {b, a}, FP32, used with ``ctl_rc_chunk_first``
   * - ``in_param``
     - 64
     - in
     - {e, d}, FP32, used with ``ctl_rc_pass_first``
   * - ``in_gr_data``
     - 48
     - in
     - {gy, v, k}, BF16, from rev
   * - ``out_gr_valid``
     - 1
     - out
     - gradient result valid
   * - ``out_gr_data``
     - 32
     - out
     - {gv, gk}, BF16
   * - ``out_par_valid``
     - 1
     - out
     - parameter gradient valid
   * - ``out_par_data``
     - 64
     - out
     - {gu, gw}, FP32
   * - ``bank0_ce``, ``bank1_ce``
     - 1
     - out
     - bank select
   * - ``bank0_we``, ``bank1_we``
     - 1
     - out
     - bank write enable
   * - ``bank0_addr``, ``bank1_addr``
     - 8
     - out
     - bank address 4 (t mod 64) + n
   * - ``bank0_wdata``, ``bank1_wdata``
     - 64
     - out
     - {b, a} = (b(t-1), a(t-1)), FP32
   * - ``bank0_rdata``, ``bank1_rdata``
     - 64
     - in
     - bank read data, captured at the tile edge after the SRAM's edge

The data ports are ``LANES`` times as wide for more than one lane. A bubble
token (``ctl_rc_valid`` or ``ctl_gr_valid`` low) may come at any token and
changes no state. It selects no bank, produces no output and accumulates
nothing, and counters advance only on valid tokens. For each valid gradient
channel-token ``out_gr_valid`` and ``out_gr_data`` follow
``TILE_GRAD_LATENCY`` tile cycles after the input register captured it. After
a pass's last gradient token, ``out_par_valid`` and ``out_par_data`` carry
channels 0 to 3 in four consecutive tile cycles, channel n
``TILE_PAR_LATENCY`` tile cycles after the input register captured channel n
of that token. The latencies are set in ``rtl/tmb_pkg.sv``.

7.1 Tile Pin Order
------------------

The tile's pins are on M5 along its south edge, which faces the top's
streams, and on M4 along its east edge, which faces its two banks. On the
south edge the scan, control and recompute pins lie west of ``core_clk``,
which is at the middle of the edge, and the gradient input and the results
east of it. Each bank pin on the east edge is level with the SRAM pin that it
drives or receives, bank 0 below bank 1.

The pins are placed in the order of the following table, from the west end of
the south edge and from the south end of the east edge. The columns are read
as in section 2.1, and ``TILE_CHAINS`` is 16.

.. list-table::
   :header-rows: 1
   :name: pin-order-tmb_tile
   :widths: 8 7 13 38 11 23

   * - Edge
     - Layer
     - Repeated for
     - Pins
     - Bit order
     - Placement
   * - south
     - M5
     - k = 0 to 15
     - ``scan_in[k]``, ``scan_out[k]``
     -
     - scan chain k, at the west end
   * - south
     - M5
     -
     - ``scan_en``, ``test_mode``, ``core_rst_n``
     -
     - test controls and reset
   * - south
     - M5
     -
     - ``ctl_channel[1:0]``, ``ctl_gr_chunk_first``, ``ctl_gr_pass``,
       ``ctl_gr_pass_first``, ``ctl_gr_pass_last``, ``ctl_gr_valid``,
       ``ctl_rc_chunk_first``, ``ctl_rc_pass``, ``ctl_rc_pass_first``,
       ``ctl_rc_valid``, ``ctl_slot_start``
     - lowest first
     - token controls
   * - south
     - M5
     -
     - ``in_param[63:0]``, ``in_rc_ckpt[63:0]``, ``in_rc_data[31:0]``
     - lowest first
     - recompute inputs
   * - south
     - M5
     -
     - ``core_clk``
     -
     - middle of the edge
   * - south
     - M5
     -
     - ``in_gr_data[47:0]``, ``out_gr_data[31:0]``, ``out_gr_valid``,
       ``out_par_data[63:0]``, ``out_par_valid``
     - lowest first
     - gradient input and results
   * - east
     - M4
     - j = 0 to 1
     - ``bank<j>_rdata[63:0]``, ``bank<j>_wdata[63:0]``,
       ``bank<j>_addr[7:0]``, ``bank<j>_we``, ``bank<j>_ce``
     - lowest first
     - bank j, level with its SRAM pins
