Top sign-off, third run
=======================

The third whole sign-off of ``dir_top`` ran on the top RTL of commit 40103de (RTL freeze), laid
out by the top flow of commit 2ae1615 (mesh fed at the 50 um bump sites, M5 VDD strap over each
head buffer's centre), with the slice of its third run (flow of commit 47a0a84) as a hardened block.
It ran on six cores for 175 minutes and ended::

   SIGNOFF FAIL dir_top (not signed off): 22 passed; failed: drc, clocks, sdc, constrained, exceptions, levels; open: ir

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, every mode at SS, TT and FF
     - pass; setup +25.0 ps (SS), hold +11.5 ps (FF), slices by their Liberty views
   * - routing
     - pass, 0 router violations, 739,502 um of wire
   * - lvs, grid, electrical, macros, placement, crossings, gatesim, equiv, rtl, structure
     - pass
   * - coverage, mutants
     - 99.2% lines, 98.5% branches; 26 of 30 and 18 of 20 caught
   * - power
     - 485.6 mW at peak, 459.7 mW of it in the macros and slices (each slice at 106.4 mW)
   * - ir
     - VDD 1.56% (pass), VDD_DIR 1.64% at slice 0, VSS 1.62% at head buffer 2, limit 1.6%
   * - drc
     - 180 markers of M7.W.2, maximum M7 width 640 nm, beyond the stock markers
   * - clocks, sdc, constrained, exceptions
     - not judged: the ``slices_off`` audit at SS ran past the 60-minute time-out
   * - levels
     - the slice's third run says FAIL (clock slew at TT)

Excerpt::

   fail drop/VDD_DIR: 1.6353 % (at most 1.6), 11.4 mV at u_slice0 (105.624, 74.52)
   fail drop/VSS: 1.6224 % (at most 1.6), 11.4 mV at g_head[2].u_ingress.u_buffer.u_macro (434.044, 167.76)
   fail rule/M7.W.2: 180 of 'Max. horizontal width of M7 : 640nm' at (275.85, 73.98) in dir_top ...
   error run: openroad had not finished after 60 minutes ... timing/slices_off/SS/audit.log

.. list-table::
   :header-rows: 1

   * - figure
     - second run (fed over every M9 strap)
     - this run (fed at the bump sites)
   * - IR drop VDD
     - 1.78%
     - 1.56%
   * - IR drop VDD_DIR
     - 3.92%
     - 1.64%
   * - IR drop VSS
     - 3.73%
     - 1.62%

The buffer's centred VDD strap brought VDD under its limit. Slice 0 is the worst VDD_DIR point
because one of its four VDD_DIR sites had been given to the VDD feed of the cells south of the
row, and head buffer 2's VSS strap stood 0.28 um from the point where the analysis takes the
buffer's current. The M7 straps over the slices were 1.4 um wide, which neither the kit's width
table nor its DRC deck allows.

Fixes in the flow, not yet run through sign-off: the south feeds take ground sites, so every slice
keeps four VDD_DIR sites (commit d8147a4); each buffer's VDD strap has a VSS strap to each side
(the same commit); the M7 straps over the slices are 0.544 um wide in pairs every 2.592 um (commit
7e36fa6); the top's configuration sets ``patience = 6``. The IR maps in ``doc/`` come from this run
and the slice's third run.
