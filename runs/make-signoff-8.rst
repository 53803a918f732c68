make signoff, eighth run from a clean clone
===========================================

The release 1.1 run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12`` on a clean clone
of commit b7727ab with an empty build folder, from 08:17 to 09:52 (95 minutes), nothing else
running beside it. The commit holds the clock trees of release 1.1 (record "Clock trees, release
1.1"), the hand-off constraints with sign-off's reference registers (record "make signoff, seventh
run from a clean clone"), and the top clock-tree stage's repair of the scan enable's hold, with
its flat timing as a step of the run (record "Scan enable timing, first run"). RTL (40103de),
floorplan, outlines, pins and testbench are those of release 1.0. The routed DEF of each level
equals that of the working build byte for byte.

Every step passed::

   check_prerequisites: PASS, 14 programs and Python modules found
   SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dir_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   handoff read-back: PASS, 36 of 36 figures within 1 ps of sign-off or listed at a corner not judged (0 listed, judged at SS TT FF)
   flat timing: PASS, 6 sessions with positive slack and full parasitics
   free port timing: PASS, scan_en timed at SS FF with no negative slack
   signoff: 0 step(s) failed

Both sign-off runs passed with the release bars; ``goals`` and ``record`` passed against the
record of the candidate layout (the top's setup moved by 6.5 ps, inside the record's 20 ps). The
record was renewed on this layout after the run, in the run's own build: ``signoff run
signoff/dir_top.toml --only slack,power,placement,routing --record -j 12`` passed its 4 checks
and changed the top's rows of ``runs/signoff.csv`` to setup 0.013048 ns, hold 0.011569 ns, power
486.009 mW, cell area 9,573.99 um2 and wire length 741,521 um. The slice's layout and figures are
unchanged, so its rows stand.

Before and after
----------------

Release 1.0 is the fifth run (commit 4163f77). Sign-off figures are from its ``slack``,
``clocks`` and ``power`` checks; flow figures from the final clock report and breakdown of the
same layout (mean of the registers' midway arrivals, ps; spread is latest less earliest midway
arrival).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - top ``clk_core`` registers at SS / TT / FF, sign-off ``clocks`` (ps)
     - 809.5 / 580.3 / 447.7
     - 577.6 / 437.9 / 357.6
   * - top ``clk_cfg`` registers at SS / TT / FF, sign-off ``clocks`` (ps)
     - 749.6 / 513.0 / 381.6
     - 573.7 / 416.2 / 328.5
   * - slice registers at SS / TT / FF, sign-off ``clocks`` (ps)
     - 345.7 / 242.9 / 184.4
     - 235.5 / 173.6 / 138.7
   * - top ``clk_core`` registers at SS, flow: mean (earliest to latest), spread (ps)
     - 791.4 (705.0 to 858.1), 56.3
     - 576.7 (504.9 to 630.7), 48.0
   * - top ``clk_core`` registers at FF, flow (ps)
     - 430.5
     - 355.3
   * - slice registers from its pin at SS, flow: mean (earliest to latest), spread (ps)
     - 348.4 (306.7 to 454.4), 96.6
     - 237.7 (200.4 to 298.8), 61.5
   * - slice registers from its pin at FF, flow (ps)
     - 184.8
     - 139.6
   * - slice pins from the top's port at SS, flow (ps)
     - 343 to 425 (mean 388)
     - 297.4 to 299.6 (mean 298.4)
   * - head buffers' eight clock pins at SS / FF, flow (ps)
     - 803.1 to 816.8 / not reported
     - 592.0 to 597.8 / 354.9 to 372.6
   * - skew, port skew at SS; clock-pin slew at TT: top / slice (ps)
     - 53.9, 36.1, 24.2 / 100.9, 25.3, 30.1
     - 49.9, 29.4, 30.3 / 60.6, 32.0, 30.5
   * - clock cells: top ``clk_core`` and ``clk_cfg`` / slice
     - 1,639 and 44 / 1,418
     - 1,625 and 45 / 1,248
   * - top setup at SS: ``slices_on`` / ``slices_off`` / ``scan_shift`` (ps)
     - +31.2 / +31.2 / +842.0
     - +13.0 / +20.7 / +832.6
   * - top hold at FF, every mode (ps)
     - +10.2
     - +11.6
   * - slice setup at SS / hold at FF (ps)
     - +18.8 / +10.2
     - +27.3 / +9.7
   * - power at peak, block / slice (mW)
     - 488.7 / 107.0
     - 486.0 / 106.4
   * - clock network power, top's own cells / slice (mW)
     - 7.59 / 4.88
     - 8.09 / 4.36
   * - static IR drop, VDD / VDD_DIR / VSS at the top; slice
     - 1.43% / 1.18% / 1.38%; 0.48%
     - 1.43% / 1.17% / 1.37%; 0.51%
   * - cell area, top / slice (um2)
     - 9,797.8 / 5,543.5
     - 9,574.0 / 5,436.7
   * - utilization, top / slice
     - 67.3% / 62.2%
     - 67.2% / 61.6%
   * - flat timing: setup at SS, hold at FF; into and out of the slices (ps)
     - +16.1, +10.3; +134.1, +43.1
     - +15.8, +10.6; +144.8, +28.4
   * - ``scan_en`` in flat timing: hold at FF, setup at SS (ps)
     - not timed
     - +30.1, +5,897.2
   * - hand-off read-back within 1 ps
     - 36 of 36
     - 36 of 36 (largest difference 0.90 ps)

Die areas are unchanged (18,926.9 and 130,734.3 um2). Coverage (99.3% and 98.3% at the slice,
99.2% and 98.5% at the top) and mutants (90.0% and 100% at the slice, 100% and 95.0% at the top)
are those of release 1.0, since RTL and benches are the same. The clock network's power is from
``make clock-power`` on sign-off's power report (TT, the workload at seed 1); at the top it counts
the top's own clock cells, 16.7% of the top's own cells' power.

Notes on the figures
--------------------

- The top's setup in ``slices_on`` is +13.0 ps against +6.5 ps on the candidate layout (sixth and
  seventh runs): the two delay cells of the scan enable's repair sit on a net that is constant in
  that mode, and the gain comes from the placement that the later repairs start from. The worst
  path is now ``u_slice1/birsp_ready`` into ``g_head[0].u_ingress``. It stays far under release
  1.0's +31.2 ps (see Still open).
- Flat timing's setup (+15.8 ps) is under the seventh run's (+20.5 ps) on the changed top
  placement; its worst path is the top's own and agrees with the flow's final figure (+16.9 ps)
  within 1.1 ps.
- ``scan_en``'s hold at FF reads +30.1 ps here against +20.2 ps on the working build, because the
  hand-off constraints now name sign-off's reference register, whose clock arrives at 332.8 ps at
  FF, 9.8 ps after the register that the earlier files named (323.0 ps); the budget counts from it.
- The read-back's largest difference (0.90 ps, the top's ``slices_on`` setup at SS) is within the
  1 ps bar but close to it.
- ``clk_cfg``'s registers meet ``clk_core``'s within 3.9 ps at SS and come 21.7 ps early at TT and
  29.1 ps early at FF; every path between the clocks meets setup and hold.

Still open
----------

- The top's setup margin (+13.0 ps) is under release 1.0's (+31.2 ps): sign-off's extraction reads
  the slice trunk slower than the flow's (record "Clock trees, release 1.1").
- ``clk_cfg`` early at FF (review row CR-1), the top's side of ``u_slice0/req_ready`` (CR-2),
  ``workload_seeds``, the four surviving mutants, and the SRAM, power and DRC estimates, as before.
