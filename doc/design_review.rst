.. ============================================================================
.. design_review.rst : review findings against the plan and their cover
.. ============================================================================

=============
Design Review
=============

1 Scope
=======

The implementation plan was reviewed before design work by reviewers who had
only the statement of work and the plan. Each finding below is a concrete case
that breaks the plan as it stood, with the fix that the specification now holds
and the test or run that covers it. Findings R1 to R11 come from the first
review. Findings S1 to S4 come from a second reading of the plan, and were
taken into the specification before the RTL was written. Findings L1 to L3
come from a review of the landed design after its first full sign-off.
Findings E1 to E3 come from the review of the plan for release 1.1, which
adds the TLAST error record.

Run names are those of the top-level testbench (``test=NAME``), of the tile
testbench (``tile:NAME``), or of a flow or sign-off step. Release 1.1 covered
findings E1 to E3 with the top-level testbench on patched copies of the RTL
and testbench and with the sign-off of its ECO. From release 1.2 on the record
is part of the RTL, and the runs of the ordinary top-level testbench and the
checks of the sign-off of ``tmb_top`` cover them. Finding P1 is the hazard
of the one RTL change of release 1.2, found in the change's own analysis
before it was written. No reviewer outside the change read it.

2 Findings
==========

The table lists every finding with its severity and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back sequences. The parameters of the next sequence's first pass
       arrive while both passes of the running sequence are live, so a tile that
       holds two sets overwrites one or drops the new one.
     - high
     - The checkpoint store computes and holds d and e of each pass in a set of
       its own and hands them to the tiles with the pass's first recompute
       token. A pass's parameter beats wait until its set is free. The tile
       keeps one set for each pass and each token carries its pass.
     - ``test=workload`` (two sequences, different w and u in each sequence
       and pass, bit-exact)
   * - R2
     - BIST started with the streams empty finds the banks without a clock,
       because they are clocked through the tile's closed root gate. BIST
       during traffic corrupts results and checkpoints.
     - high
     - Each bank pair has its own gate, enabled by the root gate's enable or by
       the BIST. BIST starts only when the engine is idle and holds every tready
       low. A start during traffic completes with PSLVERR.
     - ``test=bist`` (all twenty SRAMs; start during traffic answers PSLVERR)
   * - R3
     - Tile enables changed between back-to-back sequences. The last gradient
       slot of one sequence shares a slot with the next one's first recompute
       slot under one set of enables.
     - high
     - The enables are copied at the start of each sequence. A sequence with
       other enables starts only after the running sequence has drained.
     - ``test=enables`` (eight tiles to two and back, select counts)
   * - R4
     - The last sequence of a workload. The gates close after the last input
       with tokens and parameter results still inside the tiles, so the final
       TLAST never comes.
     - high
     - After the last gradient token the sequencer keeps the tiles advancing
       with bubbles until every result is out. Every state update is qualified
       by the token's valid bit.
     - every run ends on its final TLAST under a watchdog
   * - R5
     - Core reset released while the streams are idle. The tile registers its
       reset, so it misses the release edge when the root gate is closed.
     - high
     - Gates are held open, and advance and every tready held low, until the
       tiles' registered reset has been released for one edge.
     - ``test=core_reset`` (beat offered in the first cycle after release)
   * - R6
     - A reset of one side of the APB-to-core handshake sees a toggle edge that
       no master made, so a command repeats or an unrequested write lands.
     - high
     - Synchronizer stages have no reset. See S2 for the reset rule that
       replaced the first fix.
     - ``test=core_reset``, ``test=apb_reset`` (register write caught by the
       reset, no repeated or invented command)
   * - R7
     - The kit's SRAM simulation model ORs each write into the old word, so
       BIST, the banks and the checkpoint store read wrong data in simulation.
     - high
     - The project's own model of both macros (overwrite, registered read,
       unknown output after a cycle without select, array corrupted by an
       unknown address or write enable) is used in every simulation.
     - ``test=bist``, ``test=bist_fault`` and ``test=workload``, in the RTL and on the final netlist with that model
   * - R8
     - The operator count gives about 43,000 cells a lane, so a floorplan drawn
       for 26,000 cells does not fit the tile.
     - high
     - The outline is rederived from the first synthesis count.
     - first synthesis record in runs/, and the floorplan derived from it
   * - R9
     - Bank read data launched by an early bank clock reaches the tile's
       registers about 300 ps later in clock arrival and misses hold on 1,024
       endpoints.
     - medium
     - The bank gate's branch is balanced to the tile's mean register arrival,
       the SRAM's own hold is met by buffers in the 6 um gap, and the tile's
       constraints give bank read data a minimum input delay from the planned
       bank clock arrival.
     - flat timing of both routed levels at the slow and fast corners
   * - R10
     - Bank macros mirrored (MY) would turn their west-edge pins away from the
       tile.
     - medium
     - The banks stand in R0, pins facing the tile.
     - floorplan check in CI (macro orientation and pin side)
   * - R11
     - 50,000 flops in 100 chains are exactly 500 a chain, so any later flop
       breaks the limit and forces a re-cut of fixed tile ports.
     - medium
     - Chains are the flop count divided by 455, rounded up, at both levels.
     - scan chain check (length and balance) on the final netlists
   * - S1
     - The next sequence's checkpoints and forward beats are present, so its
       first recompute slot runs beside the last gradient slot of the running
       sequence, while the sender holds the next sequence's reverse beats until
       it sees the running sequence's final TLAST. Every tile stops with the
       running sequence's last results inside.
     - high
     - Each side of a slot issues a token when its own inputs are present and a
       bubble otherwise. The tiles keep advancing while results are still in
       flight, and a bubble leaves every loop unchanged, so the running
       sequence finishes without input from the next one.
     - ``test=late_reverse`` (a sequence's last gradients held until the
       next sequence's reverse beats arrive)
   * - S2
     - Loading the handshake toggles from the other end during a reset creates
       false requests, and at power-up random toggles circulate between the two
       ends.
     - high
     - On either domain's reset both ends clear their toggles to zero and stay
       idle until the zeros have passed both synchronizers. A request dropped so
       completes with PSLVERR.
     - ``test=apb_reset``, ``test=core_reset``, ``tmb_cdc_tb`` from random
       start states at both clock ratios
   * - S3
     - Loading a whole sequence's checkpoints before its forward data hangs the
       engine, because the next pass's parameter beats wait for a set that is
       freed only by the first forward token.
     - high
     - The checkpoint store holds one parameter set for each pass and accepts a
       pass's parameter beats when its own set is free.
     - ``test=ckpt_first`` (1,056 checkpoint beats of each sequence before
       its forward data)
   * - S4
     - After a core reset alone, the rest of the old sequence is taken as the
       start of a new one and paired with the next sequence's checkpoints.
     - medium
     - The specification requires the sender to restart all four streams at
       pass 0's first beat after a core reset. An input TLAST that is missing or
       unexpected sets an error status, raises the interrupt when enabled, and
       stops input until the next core reset.
     - ``test=core_reset``, ``test=tlast_error``
   * - L1
     - A change to a top-only flow script rebuilt the tile, whose GDS then
       held new header dates. The top's run signoff-top-4 failed ``levels``
       because the tile's GDS differed from the one that its own sign-off had
       judged.
     - medium
     - Each level's stage stamp counts only its own settings and scripts, and
       every final GDS is written with one fixed header date.
     - Two builds of the tile from its floorplan at one commit gave identical
       GDS, DEF, netlist and views (run record Clean Sign-off at the Frozen
       Outline), and the clean ``make signoff`` passes ``levels``
   * - L2
     - CI ran no coverage check, although the specification asks for it from
       RTL freeze on.
     - medium
     - Both levels' CI runs take ``coverage`` with lock, design, bench and
       mutants.
     - ``make ci`` (``ci-top``, ``ci-tile-bench``)
   * - L3
     - Mutant survivors were listed as changing no port, while some changed
       specified behaviour that the ports don't show: accumulators and carry
       loops that keep running after a pass (Power Management), and a BIST
       address order other than March C-.
     - medium
     - The top bench checks the March C- order that each SRAM sees. A unit
       bench of the tile's control checks the loop enables and a stopped
       multiplier's registers. Each equivalent survivor has a proof or an
       argument with the test of its premise.
     - ``test=bist``, ``test=bist_fault``, ``tmb_tile_ctrl_tb``,
       ``tmb_fp_mul_tb`` (Verification, section 6)
   * - E1
     - An unexpected fwd tlast on beat 300. Release 1.0 sets
       ``STATUS.tlast_error`` at the transfer's edge, while a capture from
       registers, which keeps the ``fwd_tvalid`` fanout free of new load, can
       write ``TLAST_INFO`` only at the next edge. A rule that writes both at
       one edge cannot hold for fwd and rev.
     - medium
     - The specification gives ``TLAST_INFO`` one edge after
       ``STATUS.tlast_error`` for fwd and rev, and at the same edge for ckpt.
       A read that follows a ``STATUS`` read showing the error still finds
       the record, because two core-domain reads are answered many core
       cycles apart.
     - ``test=tlast_error`` (each stream's error read back through APB right
       after ``STATUS`` shows it)
   * - E2
     - New flops hung on a neighbour's gated leaf, for example that of
       ``fwd_position``, lose the capture at full rate. That gate opens only
       with a fwd beat, and no fwd beat follows the offending one, so the
       record is never written and the layout is not equivalent to the RTL.
     - high
     - One added clock gate, ``u_sequencer.u_record_gate``, enabled by a core
       reset or the capture, opened by ``test_mode`` and fed by the ungated
       ``core_clk``. Its 15 flops are scan flops.
     - ``test=tlast_error`` at full rate, ``equiv`` and ``clocks`` of
       ``tmb_top``, and scan shift through the new flops (``own-scan-shift``
       on the top)
   * - E3
     - A ckpt error on beat 20 cannot be numbered, because the ckpt beat
       counter is inside ``tmb_ckpt_store``. On a missing tlast at beat 527
       that counter has wrapped to 0 one cycle later, when the capture reads
       it.
     - high
     - The checkpoint store gives its count to the sequencer. The beat is the
       count less one, and a count of 0 one cycle after a ckpt transfer is
       taken as beat 527.
     - ``test=tlast_error`` (a ckpt error on beat 20 and a missing tlast on
       beat 527, each read back from ``TLAST_INFO``)
   * - E4
     - After a TLAST error the sequencer still issued tokens from the beats in
       the column slices' edge registers and buffers, and could start a slot,
       so grad beats computed from the offending beat and from beats accepted
       after it left as valid data (an unexpected tlast on rev beat 1,004 sent
       grad beats 1,004 and 1,005 of pass 0).
     - medium
     - The token issue and the slot start are gated by the error flag, so no
       token and no slot follows the error on any stream, while what is in
       the tiles drains. The timing of section 3.6 is unchanged.
     - ``tmb_tlast_stop_tb`` (rev, fwd and ckpt runs, each failing on the
       sequencer before the change), ``test=tlast_error``
   * - P1
     - The lane's operand delay lines become circular buffers whose slot
       advances on every edge. If the token pipeline ever stalled, or a
       bubble's stale value were read, a tap would return another token's
       operand, while a shift register would not.
     - high
     - ``gr_valid_pipe`` is a pure delay of the input valid with no stall
       term, and the tile's root clock gate stops the slot ring with the
       whole tile. Each tap register keeps the enable of the stage that it
       replaces, so it holds what that stage held in every cycle, bubbles
       included.
     - tile testbench, coverage and mutants (run tile_bench), top testbench
       on the RTL (run top_bench, 16,467 cycles), four-state run of the top,
       ``equiv`` of the routed tile (run tile_power)
