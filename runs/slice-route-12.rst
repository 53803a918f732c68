Slice route with twelve tracker entries
=======================================

This run took the fixed slice RTL (twelve tracker entries, five output places, the waiter wake
rule) from synthesis to GDS in 2.5 minutes on six threads. Synthesis gave 29,218 cells, 7.5% of
them SLVT. The outline follows the synthesis at 56%, so the die shrank to 155.1 by 122.0 um.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - utilization
   * - placement
     - +23.0
     - not run
     - 60.2%
   * - clock tree
     - +3.0
     - +10.0 (FF)
     - 61.0%
   * - global route
     - -93.2
     - +10.4 (FF)
     - not kept
   * - final
     - +15.9
     - +10.6 (FF)
     - 61.9%

Global routing ended with 1,737 tracks over the adjusted capacity on 1,394 gcell edges, every one
of them with free tracks left, and its tightest area at 129% of what detailed routing can fill
near the decoder channel of banks 0 and 1. Detailed routing finished with no marker. The clock
tree's register sinks spread 49.9 ps at the slow corner around a mean insertion delay of 315 ps,
and the macros' clock pins lay 63 ps earlier on average.

The overflow against the adjusted capacity was left as it is because detailed routing closed it;
it is the first thing to look at if a later netlist routes with markers.
