.. ============================================================================
.. 04_first_full_signoff.rst : first full sign-off of both levels
.. ============================================================================

=====================================
Run 04: First Full Sign-off
=====================================

Both levels were taken from the netlists of commit 88b1248 through routing
and GDS with the scripts of commit d01833b. The tile reached GDS with 0 router
violations, and its three timing views were written one corner a session.
The top routed with 0 router violations once the tile's GDS was merged into
its own and M8 and M9 were given their resistance for the final drop analysis.

The tile's full, recording run ``signoff-tile-2`` ended in ``SIGNOFF PASS``.
Setup slack is +38.9 ps at SS and hold slack +3.3 ps at FF, which leaves little
for the 4 to 6 ps that hold inside a block can lose in flat timing.

The top's full, recording run ``signoff-top-1`` ended in ``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  slack   output_setup/func/SS: -1.338 ns, u_tile3/scan_out[10] to scan_out[101]
   FAIL  ir      drop/VDD: 3.6769 % (at most 1.8), 25.7 mV at u_tile4 (105.408, 292.644)
   FAIL  ir      drop/VSS: 3.936 % (at most 1.8), 27.6 mV at u_tile6 (359.424, 292.26)
   FAIL  electrical  port_buffers: apb_presetn, core_rst_n
   FAIL  structure   24 unread inputs
   FAIL  crossings   u_regs.in_transfer (apb_pclk) to scan_out[1] (core_clk)

The setup misses lie only on scan ports in functional mode, where the
constraints gave them half a core period. Scan data moves only in shift mode,
so functional mode now times these ports for hold alone. The rerun
``signoff-top-only-1`` (``--only structure,crossings,slack,exceptions``, commit
7f97b50) passed 42 of 42 slack items. It also showed that the scan inputs,
now without a setup relation, count as 128 asynchronous crossings into the
tiles, which still need an entry or a budget, and that ``ckpt_tuser`` is read
by no register.

The drop is largest over the north tile row, far from the bump sources along
the mesh. A 3.2 um M8 and M9 strap was tried at floorplan and refused by the
router's width limit of 2 um (PDN-0107). No other grid has been run, so the
drop stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-1
     - signoff-top-only-1
   * - Setup slack at SS
     - -1.338 ns
     - met
   * - Hold slack
     - +6.0 ps
     - not run
   * - IR drop VDD, VSS
     - 3.68%, 3.94%
     - not run

The drop, the port buffers on the two resets, the scan input crossings and
``ckpt_tuser`` are listed in ``signoff/pending``. DRC, LVS, equivalence,
gate-level simulation, coverage and mutants passed at the top.
