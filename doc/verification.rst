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
``apb_pclk`` at 10 ns with an unrelated phase. ``scan_en`` and ``test_mode``
are held low, and ``scan_in`` takes a new random value on every core clock
edge. On a netlist with its scan chains this shows that scan data changes no
result in functional mode, which the functional constraints rely on when they
time ``scan_in`` for hold only.

``tb/tmb_tile_tb.sv`` drives one ``tmb_tile`` token by token as the sequencer
does, with its two banks on the SRAM model, and checks every gradient and
parameter result and its latency against that tile's lanes in the same
vectors. The tile receives the model's d and e of each channel from the
parameter files, in place of the checkpoint store.

The vectors hold two sets. The workload set is two sequences of random
operands with finite results. The special set is one sequence whose operands
reach what the workload never does: keys whose exponential overflows,
underflows or is exactly 1.0, infinities and NaN, zero and subnormal
operands, d = 0, d = 1.0 and d above 1, negative and zero checkpoints,
rounding ties in products and in the narrowing to BF16, and sums that
overflow in gk, gu, sw and the carries. Both sets and the recipes of the
special set are described in ``tests/cases/README.rst``.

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
       tiles 0 and 5, with SEQ_COUNT, IRQ_STATUS and irq still clear during
       its second pass, and its interrupt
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
     - a workload sequence and then the special sequence, with 30% random
       gaps on fwd, rev and ckpt and 55% random back-pressure on grad
     - lockstep stop, output buffer room
   * - ``test=core_reset``
     - core reset in mid-traffic with a CTRL write in its handshake (PSLVERR,
       CTRL unchanged), accesses during the reset, streams restarted at pass 0
       and offered in the first cycle after the release, every tready high by
       the eighth edge
     - R5, R6, S2, S4
   * - ``test=tlast_error``
     - the eleven cases of section 9.1, unexpected and missing TLAST on
       every input stream, alone and at one edge with another stream, each
       with its ``TLAST_INFO`` record, status, interrupt, every tready low
       from the fourth edge and a core reset, then a whole sequence
     - S4, E1, E2, E3
   * - ``test=bist``
     - BIST on the checkpoint store with tiles 0 to 3 and on all twenty
       SRAMs, checkpoint beats offered during the BIST taken only after it,
       the start refused with a checkpoint held and during traffic, and a
       sequence after the BIST
     - R2, R7
   * - ``test=bist_fault +sram_fault=5``
     - bit 0 of ``u_bank2_1`` stuck at 0, reported in ``BIST_FAIL`` bit 5
       alone, then a second BIST stopped by a core reset, after which no
       BIST runs, no SRAM is selected and ``STATUS``, ``BIST_FAIL`` and
       ``IRQ_STATUS`` read 0
     - R7
   * - ``test=bist_fault +sram_fault=18 +sram_fault_bit=77 +sram_fault_value=1``
     - bit 77 of ``u_ckpt2`` stuck at 1, reported in ``BIST_FAIL`` bit 18
       alone, then the same BIST stopped by a core reset
     - R7

The ``test=stress`` run also takes ``+gap_percent`` and ``+stall_percent``.
In the ``test=bist_fault`` runs the BIST start is the last request that
crosses to the core domain before the core reset, so a crossing that replays
its last request after a reset starts the BIST again and is caught.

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
both passes of one sequence on one tile. The special sequence gives every
tile all eight of its recipes, so one tile is enough for it.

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
       them afterwards, then both passes of the special sequence

5 Running
=========

Both testbenches are run by the sign-off command from the project's root,
with the files and runs listed in ``designs/tmb_top.json`` and
``designs/tmb_tile.json``:

.. code-block:: text

   signoff run signoff/tmb_top.toml --only design,bench
   signoff run signoff/tmb_tile.toml --only design,bench

A single run is repeated by building the same files with the testbench as top
and passing the run's plusargs. The results of both benches of release 1.0 at
commit d01833b (``signoff run --only bench``, RTL of commit 88b1248) are given
in the following table. Those of the top-level testbench of release 1.1, which
is the one in ``tb/``, are given in section 9.3.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Runs passed
     - Time of the runs
     - ``cycles`` of ``test=workload``
   * - ``tmb_top``
     - 12 of 12
     - 13.3 s
     - 16,467 (limit 17,000)
   * - ``tmb_tile``
     - 3 of 3
     - 2.3 s
     - not printed

The vectors are written again by ``python3 model/gen_vectors.py``, which
takes about a minute.

6 Coverage and Mutants
======================

Coverage and mutants are judged by the sign-off command over all runs of a
level together:

.. code-block:: text

   signoff run signoff/tmb_tile.toml --only coverage,mutants --out build/verify/tile_mut
   signoff run signoff/tmb_top.toml --only coverage,mutants --out build/verify/top_mut

The figures of the full runs signoff-tile-5 and signoff-top-6 (run
make-signoff-1 at commit 24c23d1, RTL of commit 88b1248) are given in the
following table. The bars are 90% of lines and branches, 26 of 30 mutants
drawn over all modules and 14 of 20 drawn in control logic. The top's mutant
check took 46 minutes beside the other checks of its run, and 692 s alone in
CI.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``tmb_tile``
     - 99.7%
     - 99.5%
     - 29 of 30
     - 20 of 20
   * - ``tmb_top``
     - 100.0%
     - 99.7%
     - 28 of 30
     - 15 of 20

The March C- order check raised the top from 27 to 28 of 30 over all
modules. The other survivors are those of signoff-top-5 and signoff-tile-4,
which the sign-off command draws again from the same text. They are caught
by the unit benches or proved below, and those benches and the proof are not
counted by the sign-off command.

The branches left are the same at both levels' runs, one arm in
``tmb_fp_recip`` and, at the top, one in ``tmb_apb_regs``. At commit db81b14,
before the BIST staging, the top caught 28 of 30 and 15 of 20. The staging
brought in the survivor of its address register, bit 6 of ``out_addr``, which
the March C- order check now catches.

Before the special sequence the tile caught 18 of 30 mutants of all modules
and the top 24 of 30. Their survivors changed only results with overflowing,
infinite, NaN or zero operands, a decay of 1 or more, a negative checkpoint
or a rounding tie. Two checks of the top-level runs were added with it. The
check of ``SEQ_COUNT`` during the second pass of ``test=idle_two_tiles``
catches a sequence that is counted at the end of its first pass, and the BIST
stopped by a core reset in ``test=bist_fault`` catches a crossing that
replays its last request after a reset.

A survivor that changes no port can still change specified behaviour, so
each is answered by a test or by a proof. Loop enables and register holds
inside a tile are not visible at the ports, so they are checked by unit
testbenches that probe the tile's control and the multiplier. A survivor that
the testbenches cannot reach is equivalent only with a proof, either an
equivalence run of the mutated module or an argument from the specification
whose premise a named check shows. The survivors of the runs signoff-top-5
and signoff-tile-4 are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Level
     - Mutant
     - Test or proof
   * - top
     - bit 6 of ``out_addr`` inverted in ``u_bist_stage1``
     - Caught. The SRAM models report every access of a BIST, and the top
       testbench checks that each tested SRAM sees the 2,560 steps of March
       C- in order with the address and word of each step, and that a
       disabled tile's banks see none. The mutant fails ``test=bist`` (18
       failures, banks of columns 1 to 3 start at address 64) and both
       ``test=bist_fault`` runs.
   * - tile
     - ``accum_stop`` stuck at 0
     - Caught by ``tmb_tile_ctrl_tb`` (1,211 failed checks). The
       accumulators keep running after a pass, where the specification
       (Power Management) has the tile hold every stage without valid data.
   * - top
     - ``carry_enable`` stuck at 1 in tile 3
     - Caught by ``tmb_tile_ctrl_tb`` (1,524 failed checks), for the same
       reason.
   * - top
     - ``carry_stop`` at the first channel of the last token in tile 1
     - Caught by ``tmb_tile_ctrl_tb`` (16 failed checks). The carry loops
       stop while channels 1 to 3 of the last token are still in them.
   * - top
     - enable of the ``s1_sign`` register of ``u_gb_mul`` in tile 1 stuck at
       1
     - Caught by ``tmb_fp_mul_tb``, whose hold check finds 2,558 register
       changes while the multiplier is stopped.
   * - top
     - ``distance > 36`` compared with 52 in the gradient exp of tile 3
     - Proved equivalent. The only reader of ``s1_shift`` is the right
       shift of the 36-bit ``s1_product``, which gives 0 for every shift
       from 36 to 63, so a shift of 37 to 52 in place of 36 changes no
       value. ``tests/formal/run_proofs.sh`` applies the mutant's patch to a
       copy of ``tmb_fp_exp`` and proves by k-induction (SymbiYosys and
       Yices, depth 2) that the copy's ``y`` equals the RTL's in every cycle
       for every input, from any start in which both hold the same registers,
       the zero state among them. The invariant is that every register of
       the two copies is equal except ``s1_shift``, whose two values are
       equal or both at least 36. The mutated copy's logic reads the
       original's registers, which the invariant holds equal, so that the
       solver sees one copy of the logic behind them. Both variants pass at
       commit e70b98a, ``A_BF16`` = 1 (as in the gradient exp) in 25 s and
       ``A_BF16`` = 0 in 27 s. With the comparison made against 30
       (``exp_distance_30.patch`` beside the proof), which is not
       equivalent, both fail in 1 s at the first step on the ``s1_shift``
       relation, and without that relation the induction step fails.
   * - top
     - ``step`` stuck at 1 for ``ctl_gr_chunk_first`` of tile 6 (column 2,
       tile 1)
     - Argument. The register can lose the flag only during a stop. A tile
       that misses the flag takes the next index of its own counter, which is
       63 after every complete chunk, because the gradient side reads each
       chunk's 64 tokens in full. The premise is shown by the bank read
       counts (8,192 reads a bank and sequence) and by the bit-exact gk and gv
       of every token in every top-level run.
   * - top
     - ``step`` stuck at 1 for ``ctl_channel`` of tile 7
     - Argument. The column holds channel 3 while the tiles stop, which is
       the value that the register already has, because groups run four
       channels as a whole (specification, Lockstep advance, bubbles and
       drain). The premise is
       shown by the same result checks, since a channel out of turn would mix
       the parameters and carries of two channels.
   * - top
     - enable of ``buffer_last`` inverted in one output buffer entry
     - Argument. Only parameter-gradient beat 3 sets ``buffer_last``. A
       pass writes 4,100 entries, a multiple of the four entries, and the
       write pointer starts at entry 0 after a core reset, so that beat
       always falls in entry 3 and the mutated entry holds 0 as it should.
       The premise is shown by the grad check of every run, which expects
       4,100 beats a pass with TLAST on the last one alone.

``tmb_tile_ctrl_tb`` drives the tile control as the sequencer does, with
chunks of 64 tokens, three chunks a pass, random bubbles and idle time
between sequences, and checks in every cycle that each loop enable is high
from the first token of its job reaching the loop to the last token's
channel 3 leaving it, and low in every other cycle. The stages are given in
the following table, counted from the tile's input register, with E =
``FP_EXP_LATENCY`` and R = ``FP_RECIP_LATENCY``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Enable
     - Job
     - First stage
     - Last stage
   * - ``state_enable``
     - chunk
     - E
     - E + 3
   * - ``carry_enable``
     - pass
     - E + R + 5
     - E + R + 10
   * - ``accum_enable``
     - pass
     - E + R + 9
     - E + R + 14

Each mutant above is applied to a copy of the RTL by a patch in
``tests/units/mutants``, whose script builds one unit bench on the copy:

.. code-block:: text

   tests/units/mutants/run_mutant.sh tests/units/mutants/carry_enable_stuck1.patch tmb_tile_ctrl build/mutants/carry
   tests/units/mutants/run_mutant.sh none tmb_tile_ctrl build/mutants/rtl

The unit benches are not part of the sign-off command's mutant count, so the
survivors caught there still count as survivors in the table above.
The March C- check adds no measurable time to the top-level runs, which took
16.5 s together in ``signoff run --only design,bench`` at commit dd487f8
against 14.4 s in signoff-top-5, with other runs on the machine.

7 Unit Testbenches
==================

The control units also have unit testbenches in ``tests/units``, which
``tests/units/run_benches.sh`` runs in the four-state simulator, and ``make ci``
runs that script (target ``ci-units``, about 4 s at commit d0cc17a, where the former two-state
builds took 30 s). Each bench ends with a fatal error on any failed check, and
a run passes only on a clean exit with the bench's own count line and no failed
check. The crossing bench runs from random start states of the crossing and its
reset synchronizers with four seeds at both clock ratios (10 ns against
1.111 ns, and the reverse), and once at each ratio from an unknown start state.
It resets each end alone and both ends together in the middle of a
request, 120 times in all, and checks that no request is repeated, invented or
answered wrongly, and that a dropped request is only reported during a reset.
A crossing whose ends clear only on their own reset fails every run, with 61
to 136 failed checks a run. The other benches start from an unknown state. The BIST bench makes 22
checks more in four states than in two, on read data that must be unknown after
a write, after a cycle without a select and after an unknown address.

The results at commit ac24d10 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Bench
     - Runs
     - Checks passed
   * - ``tmb_cdc_tb``
     - 10
     - all, about 2,150 a run at the first ratio and 16,200 at the reverse
   * - ``tmb_apb_regs_tb``
     - 1
     - 534
   * - ``tmb_stream_in_tb``
     - 1
     - 39,351
   * - ``tmb_mbist_tb``
     - 1
     - 361

The operator benches (``tmb_fp_add_tb`` and the others) read the vectors that
``tests/units/gen_unit_vectors.py`` writes.

``tmb_tlast_stop_tb`` instantiates ``tmb_top`` and offers one sequence at
full rate on fwd, rev and ckpt with ``grad_tready`` high and
``CTRL`` = 0x0FF. Each of its three runs breaks the TLAST rule on one beat:
an unexpected tlast on rev beat 1,004 of pass 0, on fwd beat 1,100 of pass 0,
or on checkpoint-stream beat 525 of pass 1, which the bench holds back until
rev beat 1,000 has been taken. Every grad beat that leaves is checked against
the input beats it needs (Interface of the Engine, section 3.3): a token beat
g needs rev beats 0 to g | 1 and fwd beats 0 to g | 127 of its pass and the
pass's whole checkpoint-stream pass, a parameter-gradient beat every beat of
its pass. Only beats transferred at or before the offending edge E, less the
offending beat, may be used. The bench also checks that every tready is low
from E + 4 and that ``STATUS.tlast_error`` is set. At commit d0cc17a the runs
pass with 1,009, 977 and 1,289 checks, and the last token beats on grad are
1,003, 971 and 1,283 of pass 0. On the sequencer of the commit before, each
run fails with two grad beats that need a beat at or after the error (rev:
beats 1,004 and 1,005 of pass 0).

8 Not Covered
=============

The following are not checked by these testbenches:

- An APB reset that catches a BIST start or an ``IRQ_STATUS`` write, for
  which the interface specification allows either outcome.
- Tile enables other than every tile and tiles 0 and 5 with traffic, for
  which there are no expected vectors. The BIST with tiles 0 to 3 is checked
  by its select counts alone.
- Random gaps and back-pressure with more than one seed.
- Scan shift, the four-state check of control outputs after reset, and the
  power figures, which other scripts make.

9 Release 1.1: TLAST Error Record
=================================

Release 1.1 adds the read-only register ``TLAST_INFO`` at 0x01C and the
``ID`` value 0x544D4202 (specification, section 11). Its top-level testbench
is the one in ``tb/``. It keeps the twelve runs of release 1.0 with the same
plusargs, listed in ``designs/tmb_top.json``, and adds the checks of sections
9.1 and 9.2. The testbench is locked, so the sign-off's ``lock`` check fails
on any change to it. The tile and its bench do not change. CI runs this bench
with the top's one configuration, ``tmb_top`` (target ``ci-top``), beside the
tile branch.

Release 1.1 ran this testbench and the RTL with the record as copies patched
in the build folder. Those copies are the same files as ``tb/`` and ``rtl/``
from commit f06b01e on, so the results of its runs below hold for them. All
twelve runs passed in run eco1-bench-check (section 9.3) and in the sign-off
run eco1-full-6 of run release-4, the release run of 1.1. On the release 1.0
RTL the testbench fails as it should, because ``ID`` reads 0x544D4201 and
``TLAST_INFO`` answers PSLVERR.

9.1 TLAST errors
----------------

A monitor in the bench numbers every transfer on fwd, rev and ckpt within its
pass, counting from the last core reset, and judges its tlast by the rule of
the interface specification (section 3.6). The first edge with an offending
transfer gives the expected ``TLAST_INFO``, with a flag for each stream that
offends at that edge and the beat of the first flagged stream in the order
fwd, rev, ckpt. Every ``TLAST_INFO`` read in ``test=tlast_error`` is compared
with this record, and each case also checks that the record has the flags and
beat that the case sets up.

The checks made in every case of ``test=tlast_error`` are given in the
following table. E is the core_clk edge of the first offending transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - record read
     - ``STATUS`` is polled from before the offending transfer, and
       ``TLAST_INFO`` is read in the first APB transfer after the first
       ``STATUS`` read that shows ``tlast_error``. It must equal the
       expected record.
   * - interrupt
     - ``irq`` rises at E + 2 for a fwd or rev transfer and at E + 3 for a
       ckpt one
   * - stop
     - every tready is low from the fourth edge after E
   * - record kept
     - ``TLAST_INFO`` still holds the record just before the core reset
   * - during the core reset
     - ``STATUS`` reads 0x00000020, and a ``TLAST_INFO`` read and a
       ``TLAST_INFO`` write answer PSLVERR
   * - release
     - ``TLAST_INFO`` is read back to back across the release. Reads started
       while ``STATUS.core_in_reset`` is 1 get PSLVERR, and the first read
       after it falls is served with 0. The release phase alternates from
       case to case, so that this read falls in the first ``apb_pclk`` cycle
       after the fall in half the cases.
   * - after the reset
     - ``STATUS.tlast_error`` and ``IRQ_STATUS`` read 0, and ``irq`` is
       low

The cases of ``test=tlast_error`` are given in the following table, in the
order in which they run. The flags are written as ckpt, rev and fwd (bits 2
to 0 of ``TLAST_INFO``). In the cases marked mid-traffic the senders keep
offering through the core reset, and in the others they stop before it.

.. list-table::
   :header-rows: 1
   :widths: 30 26 10 34

   * - Case
     - Offending transfers
     - Record
     - Also checked
   * - unexpected ckpt tlast
     - ckpt beat 20
     - 100, 20
     - an ``IRQ_STATUS`` write and a ``TLAST_INFO`` write (PSLVERR) leave
       the record
   * - missing ckpt tlast
     - ckpt beat 527, with no fwd or rev data
     - 100, 527
     - an APB reset alone keeps the record and ``STATUS.tlast_error``,
       returns ``CTRL`` to its reset value and leaves ``irq`` low
   * - unexpected fwd tlast
     - fwd beat 300 at full rate
     - 001, 300
     - no fwd beat after the offending one, mid-traffic
   * - fwd tlast on beat 0
     - fwd beat 0
     - 001, 0
     -
   * - fwd tlast in back-to-back transfers
     - fwd beat 1
     - 001, 1
     - fwd transfers one edge before and one edge after the offending one
   * - missing fwd tlast
     - fwd beat 4,095
     - 001, 4095
     -
   * - unexpected rev tlast
     - rev beat 77
     - 010, 77
     - mid-traffic
   * - missing rev tlast
     - rev beat 4,095
     - 010, 4095
     -
   * - fwd and rev tlast at one edge
     - fwd beat 10 and rev beat 3, then both at a later edge
     - 011, 10
     - the beat is fwd's, and the later error changes nothing
   * - ckpt and fwd tlast at one edge
     - fwd beat 2 and ckpt beat 20, then ckpt at a later edge
     - 101, 2
     - the later error changes nothing, mid-traffic
   * - rev and ckpt tlast at one edge
     - rev beat 2 and ckpt beat 30
     - 110, 2
     -

A whole sequence follows the last case, after which ``TLAST_INFO`` reads 0
and the monitor has seen no offending transfer. The watchdog of the run is
raised from 35,000 to 60,000 core cycles for the added cases.

9.2 Other runs
--------------

The checks of ``TLAST_INFO`` added to the other runs are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Added checks
   * - ``test=core_reset``
     - ``TLAST_INFO`` reads 0 in mid-traffic before the reset, a
       ``TLAST_INFO`` read and write during the reset answer PSLVERR, and
       the back-to-back read across the release is made in the phase that
       puts its first served read in the first ``apb_pclk`` cycle after
       ``STATUS.core_in_reset`` falls
   * - ``test=apb_reset``
     - ``TLAST_INFO`` reads 0 after the APB reset
   * - ``test=idle_two_tiles``
     - ``ID`` reads 0x544D4202, ``TLAST_INFO`` reads 0 and a write to it
       answers PSLVERR, and 0x020 takes the place of 0x01C as the unmapped
       address read
   * - ``test=workload``, ``test=stress``
     - ``TLAST_INFO`` reads 0 at the end

9.3 Sign-off
------------

The testbench is judged by the top's sign-off configuration, as in CI:

.. code-block:: text

   signoff run signoff/tmb_top.toml --only lock,design,bench,coverage,mutants

The results of run eco1-bench-check, made in release 1.1 with the same checks
on the patched copies, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Check
     - Result
     - Figures
   * - ``lock``, ``design``
     - PASS
     -
   * - ``bench``
     - PASS
     - 16 of 16
   * - ``coverage``
     - PASS
     - lines 100% (1,409 of 1,409), branches 99.738% (762 of 764)
   * - ``mutants``
     - PASS
     - 28 of 30 over all modules, 15 of 20 in control logic (two others
       equivalent)

The two branches left are ``tmb_apb_regs.sv:220`` (``cond_then``) and
``tmb_fp_recip.sv:41``, the same as in release 1.0. The survivors are the
seven of release 1.0, answered in section 6, and are listed in the following
table by the command's mutant number.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mutant
     - Place
   * - 9
     - ``tmb_fp_exp.sv:61``
   * - 12
     - ``tmb_column.sv:210``
   * - 93
     - ``tmb_tile_ctrl.sv:219``
   * - 96
     - ``tmb_column.sv:210``
   * - 100
     - ``tmb_grad_out.sv:121``
   * - 107
     - ``tmb_fp_mul.sv:69``
   * - 108
     - ``tmb_tile_ctrl.sv:201``

No mutant that the command drew fell in the new logic, so its mutant figures
say nothing about it.

9.4 Mutants of the new logic
----------------------------

The new logic is therefore checked with mutants of its own. In release 1.1
each was applied to a copy of the patched RTL, which equals ``rtl/`` from
commit f06b01e on, and run with ``test=tlast_error`` or
``test=idle_two_tiles``. The mutants and their outcomes are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Mutant
     - Outcome
   * - fwd beat taken without the minus one
     - caught
   * - capture not gated by the empty flags
     - caught
   * - ckpt beat 527 taken as 0
     - caught
   * - ckpt beat taken without the minus one
     - caught
   * - priority of fwd and rev swapped, and rev's beat taken from fwd
     - caught
   * - ``fwd_tlast`` used without its register
     - caught
   * - record not cleared by a core reset
     - caught
   * - ``TLAST_INFO`` not read-only
     - caught
   * - ``core_access`` = 1 for ``TLAST_INFO``
     - equivalent, because a write is refused as read-only before
       ``core_access`` is used

9.5 Not covered
---------------

The following are not checked by the top-level testbench:

- A core reset in real traffic while a record is set. After an error the
  engine takes no input, so the mid-traffic cases only keep the senders
  offering through a reset a few hundred cycles after the error.
  ``test=core_reset`` covers a reset in real traffic with ``TLAST_INFO`` at
  0.
- The exact edge E + 1 at which ``TLAST_INFO`` is written, which is not
  seen at the ports. It is checked only through the read right after
  ``STATUS`` and through the edge of ``irq``, so a record written fewer than
  about 36 core cycles late would pass.
- A BIST run that leaves the record unchanged, which the interface
  specification states (section 3.6).
- The record against the reference model, which does not model the
  registers. The record is checked against the bench's own monitor only.
