.. ============================================================================
.. 05_top_closure.rst : top drop, placement, resets, crossings and slew
.. ============================================================================

=====================================
Run 05: Closing the Top
=====================================

The top's first full sign-off (run 04) left four misses: static drop, the two
reset ports without input buffers, 128 scan input crossings and an unread
``ckpt_tuser``. Its placed timing also read -263 ps, outside the -55 ps that
placement is held to. This record covers the fixes and the full, recording
run ``signoff-top-2`` on the layout of commit 91bdf4f with the configuration of commit ca4e784 (RTL of commit 88b1248),
which found one new miss, and the routed-database repair that followed.

1 Static Drop
=============

The drop is set by the M8 and M9 mesh. With a VDD and VSS pair of 1.6 um
straps every 25 um, the mesh's sheet resistance for each net is about
6 ohm a square, and a point estimate for a bump that feeds 5,000 um2 at
1.7 W/mm2 gave 4.5%, close to the 3.7% that sign-off read. M8 is limited to
2 um. The mesh is now 2 um straps with a pair every 6.25 um, so each 16 um
pad covers three straps of its net and gives 15 source points in place of 5.

.. code-block:: text

   signoff-top-1  FAIL  ir  drop/VDD: 3.6769 % (at most 1.8)
   signoff-top-2  PASS  ir  drop/VDD: 1.4227 % (at most 1.8), 9.96 mV at u_tile6 (359.424, 292.644)
                       PASS  ir  drop/VSS: 1.5633 % (at most 1.8), 10.9 mV at u_tile6 (359.424, 292.26)

2 Placed Timing
===============

The worst placed paths ran from the column registers to the far tile row,
about 150 um, through chains of BUFx2 left by the placer's buffering, with
slews near 270 ps:

.. code-block:: text

   g_column[1].u_column.in_rc_data[60] -> u_tile5/in_rc_data[28]   -263.1 ps
   u_ckpt_store.ckpt_word_data[93] -> g_column[3] staging           -73.0 ps

The flow repaired setup only after the tree. A setup repair on ideal clocks
now follows detailed placement at the top (``flow/scripts/place_repair.tcl``).

.. list-table:: Top timing at SS, functional mode
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Placed WNS, TNS
     - -263.1 ps, -704.1 ps
     - +74.5 ps, 0
   * - After the tree and repair
     - +15.7 ps
     - +12.2 ps
   * - Cell area change at placement
     - -
     - -0.2%

3 Reset Buffers, Crossings and ckpt_tuser
=========================================

The tree stage's repair removed the input buffers of ``core_rst_n`` and
``apb_presetn``, whose paths have a period to spare. After that repair,
``flow/scripts/post_cts.tcl`` now puts a BUFx4f beside each pin named in
``KEEP_INPUT_BUFFERS``.

Functional mode times ``scan_in`` for hold only, so sign-off counts its paths
as unclocked. They now have a crossing entry of their own, and the top
testbench drives ``scan_in`` at random in every run, with ``scan_en`` low, so
that the netlist runs show that scan data changes no result. The entry for
the apb_pclk registers that end a chain at ``scan_out`` now names every
register of ``u_regs``, because the stitch by location decides which one it
is.

``ckpt_tuser`` repeats what the beat count already gives. The interface
specification defines it as unchecked (Interface, TLAST errors), so it is
allowed unread, with that reason.

4 Full Sign-off and Slew
========================

``signoff-top-2`` ended in ``SIGNOFF FAIL`` with 28 checks passed and one
failed:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 1 pins over; worst load_slew17727/A 0.3003 ns (at most 0.25)
   PASS  slack       setup/func/SS: 0.002038 ns, fwd_tvalid to g_column[2].u_column.u_fwd_slice.edge_data[74]
   PASS  slack       hold/func/FF: 0.00415 ns, u_grad_out.buffer_data[2][499] to u_grad_out.buffer_data[3][475]/SI

The detailed router had taken the net into ``load_slew17727`` 347 um round
a channel and back, for 42 um between its pins (39.8 fF). Upsizing the
driver alone gave 243 ps, because the wire's own resistance dominates.
``flow/scripts/final_eco.tcl`` now runs at the start of the final stage on
the routed database: it extracts, finds every net over the slew limit at
the slow corner, makes its driver a BUFx6f, moves and reroutes only the
nets that changed, and places the fill again. On this layout it changed one
driver, rerouted 4 nets to 0 router violations, and the net came back at
49 um and 11.6 fF, with a slew of 28 ps.

5 Not Checked Here
==================

The own checks of timing, power and layout were rerun after the repair, as
the README gives. The placed report uses ideal clocks, so its figures are
not comparable to the tree stage's.
