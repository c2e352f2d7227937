.. ============================================================================
.. 02_top_size.rst : top-level size brought under its ceiling
.. ============================================================================

=================================
Run 02: Top-Level Size Reduction
=================================

1 Cause
=======

The top's own logic synthesized to 59,935 cells against a ceiling of 51,000
(1.5 times the 34,000 of the limits). Flops were 22,132, and 6,144 of the
8,730 inverters sat behind a flop, because every flop of the kit has only an
inverted output. The column parameter sets, the checkpoint staging and an
eight-beat output buffer held most of the flops, and 3,379 small clock gates
(ICGx1, about six bits each) added the rest.

2 Fix
=====

The output buffer was cut to four beats with a static bound on the writes of
committed groups, the token channels are gathered before the buffer, the
checkpoint and parameter pins are driven from their stores through a channel
select instead of a second register, and the checkpoint stream keeps four
beats. Synthesis then inferred ICGx4 gates in place of ICGx1 and ran at high
effort.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Cells
     - Flops
   * - first synthesis
     - d48178a (before)
     - 59,935
     - 22,132
   * - buffer and staging rework
     - d48178a
     - 49,873
     - 19,044
   * - ICGx4 and high effort
     - 59812c1
     - 47,059
     - 19,044

The four-beat buffer costs 12 cycles a sequence at full rate. The workload
run measures 16,467 cycles a sequence against the limit of 17,000.
