make signoff, first run from a clean clone
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit b51bccd (RTL of commit
40103de, slice flow of commit d90fe1a, top flow of commit 7e36fa6) with an empty build folder, from
18:35 to 20:05. Ten of its eleven steps ran to their end; the top's sign-off step was stopped 32
minutes in, by hand, for the reason below. The command ended::

   signoff: 3 step(s) failed

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis of both levels
     - pass; 29,202 and 39,353 cells, SLVT 7.54% and 2.38%
   * - both layouts to GDS, the slice's and the top's views
     - pass; slice 35,370 cells, setup +19.0 ps, hold +10.3 ps, 0 router markers; top 70,739 cells,
       setup +16.2 ps, hold +10.7 ps, 0 router markers (the flow's own timing). Both routed DEFs and
       the top's GDS are byte for byte those of the working repository's build at eight threads.
   * - sign-off of ``dir_slice``
     - SIGNOFF PASS (Slice sign-off, fifth whole run)
   * - sign-off of ``dir_top``
     - stopped: a partial ``drc`` run of the same layout, beside it, had shown that the DRC now
       passes, so the pending rows of the configuration at this commit (``dir_top:drc`` and the
       rows for checks that the earlier layout had failed or not reached) would each have failed
       as a row with nothing under it. The top was signed off again from the working repository
       with those rows taken off (Top sign-off, fourth run).
   * - floorplan and scan check of the slice
     - pass: utilization 55.98% at floorplan, 4 chains of 1,584 flops
   * - clamp four-state simulation, reset check, clamp structure (each with its bad inputs)
     - pass: 1,687 cycles with no unknown output; 770 cycles with no unknown control output; 652
       slice output bits each behind a clamp of its group, in the synthesized and the routed
       netlist; every bad input failed
   * - scan shift through the routed netlists
     - pass: 4 slice chains and the top's 20 (four of its own, 3,877, 3,878, 3,878 and 162 flops,
       and the slices' 16); the broken slice failed both the trace and the shift
   * - flat timing, every mode at SS and FF
     - pass: setup +17.1 ps (SS), hold +10.3 ps (FF) in ``slices_on`` and ``slices_off``;
       ``scan_shift`` +841.1 ps and +10.3 ps; every bad case failed
   * - UPF, channels, bump feed points, IR map input (each with its bad inputs)
     - pass: 652 of 652 slice output bits isolated; channels 0.432 um; bump feeds match the layout
   * - IR maps, hand-off package
     - fail: both read the top's sign-off IR output, which the stopped step had not written

Flat timing compared with each level's own (``build/flat_timing/summary.tsv``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat
     - top alone
     - slice alone
     - into the slices
     - out of the slices
   * - ``slices_on`` SS setup
     - +17.1 ps
     - +16.2 ps
     - +19.0 ps
     - +114.1 ps
     - +27.2 ps
   * - ``slices_on`` FF hold
     - +10.3 ps
     - +10.7 ps
     - +10.3 ps
     - +28.4 ps
     - +36.3 ps

The flat clock report at SS gives ``clk_core`` a latency of 631.2 to 897.5 ps over every sink, the
slices' SRAMs earliest and the head buffers' read clocks latest, and ``clk_cfg`` 697.5 to 831.7 ps.
