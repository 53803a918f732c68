Top sign-off, fourth run
========================

The fourth whole sign-off of ``dir_top`` ran on commit f759cc4: top RTL of commit 40103de (RTL
freeze), top flow of commit 7e36fa6 (0.544 um M7 straps in pairs over the slices, the south strip's
VDD fed from ground sites so that every slice keeps four VDD_DIR bump sites, a VSS strap on each
side of each head buffer's VDD strap), the slice of flow d90fe1a by its views, and
``patience = 6``. The slice's own sign-off, which the ``levels`` and ``power`` checks read, is the
fifth slice run, on the byte-identical slice layout of the clean clone. The run took 195 minutes
on eight cores and ended::

   SIGNOFF PASS dir_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before it, a partial run ``--only drc`` (own output folder, eight cores, 74 minutes) on the same
layout had shown 0 violations, and failed only on the pending row ``dir_top:drc``. That row, the
IR row and the rows for the four checks that had run past the time-out and for ``levels`` were
taken off at commit f759cc4; ``workload_seeds`` stays.

.. list-table::
   :header-rows: 1

   * - figure
     - ``slices_on``
     - ``slices_off``
     - ``scan_shift``
   * - setup slack SS / TT / FF
     - +18.0 / +162.0 / +239.0 ps
     - +21.1 / +162.0 / +239.0 ps
     - +833.5 / +892.0 / +920.4 ps
   * - hold slack SS / TT / FF
     - +28.5 / +17.5 / +10.9 ps
     - +28.5 / +17.5 / +10.9 ps
     - +28.5 / +17.5 / +10.9 ps
   * - TNS
     - 0
     - 0
     - 0
   * - ``clk_core`` arrival SS / TT / FF; ``clk_cfg`` arrival SS
     - 835.7 / 600.6 / 463.8 ps; 770.0 ps
     - the same
     - the same

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks
     - latency 835.7 ps, skew 44.4 ps, port skew 27.6 ps, clock-pin slew 29.1 ps; 24 of 24
   * - routing, DRC, LVS, antenna
     - 0 router violations, 747,808 um of wire; 0 DRC violations beyond 429,768 markers in 15
       rules that stock blocks break too (278 of 1,386 windows); LVS pass, the slices traced to
       their pins; no antenna rules in the kit
   * - power at peak
     - 489.3 mW, 462.2 mW of it in the macros and slices (each slice at its own run's 107.0 mW)
   * - static IR drop, fed at the bump sites (limit 1.6%)
     - VDD 1.53% (10.7 mV at head buffer 2), VDD_DIR 1.18% (8.3 mV at slice 0), VSS 1.41% (9.9 mV
       at head buffer 2)
   * - placement
     - 70,739 cells, 9,958 um2 of cells, utilization 67.5%
   * - coverage, mutants
     - 99.2% lines, 98.5% branches; 86.7% of all and 90.0% of control mutants caught
   * - constrained, exceptions
     - 78,058 endpoints timed; 13 exceptions over 12 endpoints; ``pwr_dir_good`` and ``rst_n``
       timed by set_max_delay alone
   * - levels
     - pass: the slice's run says SIGNOFF PASS; 155,915 cells over all levels

Excerpt::

   PASS  ir           3 of 3 items passed, 4006 s
   PASS  drc          3 of 3 items passed, 5462 s
           note: the deck ran on 278 of the die's 1386 windows; --seed draws others
   PASS  clocks       24 of 24 items passed, 10810 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dir_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The VDD_DIR and VSS drops above are read from the analysis's voltage files; the check reports the
worst rail, VDD. ``make pictures-ir`` adds each slice's own drop (3.4 mV, fifth slice run) to the
top's at that slice, which gives 11.6 mV (1.66%) at slice 0 against the 16.8 mV sum of both levels'
limits. The ``slices_off`` timing audit at SS took about 67 minutes alone, inside the six-fold
time-out. DRC is judged on a sample of windows, so a clean result does not cover the whole die.
Figures are in ``runs/signoff.csv``.
