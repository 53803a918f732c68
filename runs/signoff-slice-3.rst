Slice sign-off, third whole run
===============================

The third whole sign-off of ``dir_slice`` ran on the slice RTL of commit 8ae76b3, on the layout of
commit 47a0a84, whose M6 supply straps are 0.544 um wide every 2.16 um (0.288 um every 4.32 um
before) so that the top's grid finds a slice pin under each of its M7 straps. It took 34 minutes
on six cores beside a layout run, wrote the main figures to ``runs/signoff.csv`` and ended::

   FAIL  clocks       12 of 15 items passed, 2031 s
         fail slew/slices_on/TT: 62.047 ps (at most 60), u_tracker.resume_lookup[71]$_DFFE_PP_/CLK; 2 of 6336 pins over
   SIGNOFF FAIL dir_slice (not signed off): 26 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - this run
   * - setup slack, worst mode and corner
     - +32.3 ps
     - +11.3 ps
   * - hold slack
     - +10.1 ps
     - +10.0 ps
   * - clock slew at the typical corner
     - 55.0 ps
     - 62.0 ps (fail)
   * - clock latency and skew, SS
     - 296 ps, 47 ps
     - 298 ps, 51 ps
   * - port skew
     - 19 ps
     - 14 ps
   * - static IR drop, VDD and VSS
     - 0.73%
     - 0.63%, 0.59%
   * - lines and branches covered
     - 99.3%, 98.3%
     - 99.3%, 98.3%
   * - mutants caught, general and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - router violations, DRC beyond a stock block's
     - 0, 0
     - 0, 0

The wider straps lowered the slice's own drop as intended. The clock miss is one leaf net: the
clock gate ``clockgate$_479`` (ICGx4) drives six registers, two of them 25 um away, and the
detailed route took that net round the new straps. Its far sinks read 60.6 ps at the typical
corner against 41 ps at the near ones, while the placement's estimate showed nothing. On the
global routes the same net reads 95.5 ps at SS, the next worst clock gate 72.6 ps.

A trial on the routed database gave 56.6 ps with ICGx5 and 48.4 ps with ICGx8DC in its place.
The fix that followed raises the size of every clock gate whose sinks read over 80 ps at SS on
the global routes, in the global route stage, before the repair's reroute.
