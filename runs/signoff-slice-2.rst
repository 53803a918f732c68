Slice sign-off, second whole run
================================

The second whole sign-off of ``dir_slice`` ran on the slice RTL of commit 8ae76b3 with the bench
of commit cf8ce1e, on the layout rebuilt after the clock tree change (leaf clusters of at most
10 um, tree kept as built) and the first run's workload name corrected. It took 15.7 minutes on
six cores, wrote the main figures to ``runs/signoff.csv`` and ended::

   SIGNOFF PASS dir_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=29202 die_area_um2=18927 cell_area_um2=5486.7 power_mw=106.29
            setup_slack_ns=0.03226 hold_slack_ns=0.010056

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - setup slack, worst mode and corner
     - +9.8 ps
     - +32.3 ps
   * - hold slack
     - +10.2 ps
     - +10.1 ps
   * - clock slew at the typical corner
     - 60.9 ps (fail)
     - 55.0 ps
   * - clock latency and skew, SS
     - not kept
     - 296 ps, 47 ps
   * - port skew
     - not kept
     - 19 ps
   * - static IR drop
     - 0.56%
     - 0.73%
   * - lines and branches covered
     - 99.3%, 98.3%
     - 99.3%, 98.3%
   * - mutants caught, general and control
     - 26 of 30, 19 of 20 (earlier bench)
     - 26 of 30, 19 of 20

The clock slew miss of the first run came from leaf clusters that straddled macro columns, whose
M4 blockage sent leaf wires round the columns. Clusters of at most 10 um cured it. The IR drop
rose with the new layout and stays under the slice's share of 0.8%. It is fed at the slice's M6
pins, with ideal supplies behind them, so the top's grid is not part of it. The SRAM paths rest
on the macros' typical-only timing view and are estimates.

The DRC deck ran on 42 of the die's 208 windows. 14,407 markers lie in rules that stock ASAP7
blocks break too and are not judged.
