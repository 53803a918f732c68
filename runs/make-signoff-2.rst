make signoff, second run from a clean clone
===========================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` ran on a fresh clone of commit c76ad50
(RTL of commit 40103de, slice flow of commit d90fe1a, top flow of commit 7e36fa6) with an empty
build folder, on a new machine, from 00:07 to 01:41. Every step ran to its end, with no step stopped
or repeated, and the command ended::

   SIGNOFF PASS dir_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dir_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 0 step(s) failed

The clone has no specification folder beside it, so both levels report ``lock`` as not applicable.
``signoff lock`` in the working repository printed LOCK PASS on the same day.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis of both levels
     - pass; 29,202 and 39,353 cells, SLVT 7.54% and 2.38%
   * - both layouts to GDS, the slice's and the top's views
     - pass; slice 35,370 cells, setup +19.0 ps, hold +10.3 ps, 0 router markers; top 70,739 cells,
       setup +16.2 ps, hold +10.7 ps, 0 router markers (the flow's own timing)
   * - sign-off of ``dir_slice`` (628 s)
     - SIGNOFF PASS
   * - sign-off of ``dir_top`` (4,586 s)
     - SIGNOFF PASS
   * - floorplan and scan check of the slice
     - pass: utilization 55.98% at floorplan, 4 chains of 1,584 flops
   * - clamp four-state simulation, reset check, clamp structure (each with its bad inputs)
     - pass: 652 slice output bits each behind a clamp of its group; every bad input failed
   * - scan shift through the routed netlists
     - pass: 4 slice chains and the top's 20; the broken cases failed
   * - flat timing, every mode at SS and FF
     - pass: setup +17.1 ps (SS), hold +10.3 ps (FF); every bad case failed
   * - UPF, channels, bump feed points, IR map input (each with its bad inputs)
     - pass: 652 of 652 slice output bits isolated; channels 0.432 um; bump feeds match the layout
   * - IR maps, hand-off package
     - pass; both maps are byte for byte those in ``doc/``

Sign-off figures of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``dir_slice``
     - ``dir_top``
   * - setup slack, SS, worst mode
     - +18.8 ps
     - +18.0 ps
   * - hold slack, FF, worst mode
     - +10.2 ps
     - +10.9 ps
   * - clock latency, skew, port skew (SS)
     - 345.7, 100.9, 25.3 ps
     - 835.7, 44.4, 27.6 ps
   * - clock-pin slew
     - 30.1 ps
     - 29.1 ps
   * - utilization, routed
     - 62.2%
     - 67.5%
   * - router violations, DRC
     - 0, 0
     - 0, 0 (278 of 1,386 windows)
   * - power at the peak workload
     - 107.0 mW
     - 489.3 mW
   * - worst static IR drop
     - 0.48%
     - 1.53% (VDD)
   * - lines, branches covered
     - 99.3%, 98.3%
     - 99.2%, 98.5%
   * - mutants caught, all and control
     - 86.7%, 95.0%
     - 86.7%, 90.0%

The figures that the command wrote to ``runs/signoff.csv`` equal those of the earlier runs, value
for value, so the file did not change. The run also shows that the slice's timing views, written
one corner a session, give the fast corner its own clock-to-output (230 to 408 ps in the FF view,
against 449 to 843 ps in the SS view), and flat timing's hold at FF (+10.3 ps) stays within 0.4 ps
of the top's own (+10.7 ps) read through those views.

Not run here: the protocol models (``make model``) and the surviving mutants' analysis, which is in
the README.
