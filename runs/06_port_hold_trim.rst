.. ============================================================================
.. 06_port_hold_trim.rst : hold buffers on the stream input paths
.. ============================================================================

=====================================
Run 06: Stream Input Paths
=====================================

With the slew repair of run 05 in place, the own flat timing of both routed
levels failed at SS on the layout of commit d8824eb, while sign-off passed
the same paths with under 1 ps to spare:

.. code-block:: text

   flat timing SS: FAIL, setup WNS -5.8 ps (TNS -25.2), hold WNS 18.5 ps (TNS 0.0)
   signoff (hierarchical)  setup/func/SS  +0.9 ps, fwd_tvalid to g_column[2].u_column.u_fwd_slice.edge_data[74]

1 Cause
=======

Every failing path runs from ``fwd_tvalid`` or ``rev_tvalid`` to a register
of a column's fwd or rev slice. Each passes an AO32 that selects between the
held word and the incoming tdata bit, and then a chain of six to eight hold
buffers (about 230 ps at SS) that hold repair put after the multiplexer for
the fast tdata path. At the fast corner the chain leaves 36 to 71 ps of hold
slack, more than the 10 ps that the flow aims for, because the repair after
the tree sees both corners in one session. Flat timing reads these paths
6.4 ps later than sign-off, because its mean register arrival, the reference
of every port budget, also counts the tiles' registers (626 ps against
620 ps).

2 Fix
=====

The final stage (``flow/scripts/final_eco.tcl``) now reads the constraints
again on the extracted tree, so that port budgets take sign-off's reference,
and lists the setup paths at SS under 25 ps. On each that ends in a hold
buffer with a single load, that buffer is taken out where hold at both
corners keeps at least 15 ps after an allowance of 16 ps for the buffer. The
changed nets are routed again with the slew repair's.

.. code-block:: text

   final_eco: 1 drivers of nets over the slew limit
   final_eco: remove hold74286 before g_column[2].u_column.u_fwd_slice.edge_data[74]$_DFFE_PP_/D (setup -1.3, hold 44.8)
   final_eco: 50 hold buffers to remove
   final_eco: 54 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Router's own timing on the routed top, functional mode
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS
     - -2.6 ps
     - +13.6 ps
   * - Hold WNS at FF
     - +5.1 ps
     - +5.1 ps

3 Full Sign-off
===============

The flat timing of both levels then passed on this layout (setup WNS +7.2 ps
at SS, hold WNS +4.2 ps at FF), as did every other own check. The full,
recording run ``signoff-top-4`` on the layout of commit a1706f1 passed every
check but ``levels``: the tile's GDS had been written again when the tile was
rebuilt for the new scripts, with the same views but new dates inside, so no
tile run had judged it, and the top counted the tiles at no power
(84.7 mW). ``signoff-tile-4`` passed the rewritten GDS with the same figures
as before, and the top's run was repeated as ``signoff-top-5``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS tmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off figures
   :header-rows: 1

   * - Figure
     - signoff-top-2
     - signoff-top-5
   * - Setup slack at SS
     - +2.0 ps
     - +13.0 ps
   * - Hold slack at FF
     - +4.2 ps
     - +4.2 ps
   * - Slew
     - 1 pin at 300 ps
     - 0 pins over, worst 197 ps
   * - IR drop VDD, VSS
     - 1.42%, 1.56%
     - 1.42%, 1.56%
   * - Full-load power (TT)
     - 358.9 mW
     - 358.9 mW
