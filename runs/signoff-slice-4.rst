Slice sign-off, fourth whole run
================================

The fourth whole sign-off of ``dir_slice`` ran on the RTL of commit 40103de and the slice flow of
commit d90fe1a (clock gates copied across the SRAM columns), on four cores beside CI, and ended::

   FAIL  clocks       15 of 16 items passed, 2183 s
         fail pending/*: nothing fails under the pending row dir_slice:clocks: remove the row
   SIGNOFF FAIL dir_slice (not signed off): 26 passed; failed: clocks

Every check of the design passed: clock-pin slew, skew and latency, setup +18.8 ps, hold +10.2 ps,
IR drop, DRC, LVS, routing, coverage and mutants. The one failure is the pending row for the clock
slew, which nothing failed under any more. The row is removed; the run was not repeated, so no
run has printed SIGNOFF PASS yet. Figures are in ``runs/signoff.csv``.
