make signoff, ninth run from a clean clone
==========================================

The release 1.2 run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14`` on a clean clone
of commit 453adac with an empty build folder, from 13:40 to 17:00 (200 minutes). The commit holds the spare
groups (record "Spare cells, first layout"), the routed repair and final timing on OpenROAD's
extraction with the kit's rules (record "Flow timing on sign-off's parasitics"), ``clk_cfg``'s
chain of the trees' own buffers, and the ECO stage with its two trials as the run's last steps
(record "ECO trials, release 1.2"). RTL (40103de), floorplan regions, outlines, pins and testbench
are those of release 1.1. The routed DEF of each level equals that of the working build byte for
byte.

The record had been renewed on the working build before the run. Its top power row there counted
no slice, because no whole slice run had preceded it, so the row was renewed once more after a
whole slice run (commit 5a68b31, 487.557 mW) and that file was copied into the clone while its
layout was being built, before the top's sign-off began. Beside the run, a power run, the spare
maps and CI (10 of 10 on 453adac in 1,253 s) ran on the working tree.

::

   check_prerequisites: PASS, 15 programs and Python modules found
   SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dir_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   handoff read-back: PASS, 36 of 36 figures within 1 ps of sign-off or listed at a corner not judged (0 listed, judged at SS TT FF)
   flat timing: FAIL (6 faults)
   free port timing: FAIL, 2 faults
   spare_report: PASS (both levels)
   timing correlation: PASS (both levels)
   ECO PASS: 10 of 10 gates pass (both trials)
   SIGNOFF PARTIAL eco_slice (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL eco_top (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   signoff: 2 step(s) failed

The two flat timing steps stopped before they timed anything. The constraint check that they share
with the flow knew a spare flop only by its name at the top, and in the flat netlist a slice's
spare flops carry ``u_sliceN/``, so 320 unclocked pins stopped every session. Once past that, the
check of the parasitics counted the 68 input ports that drive nothing as loaded drivers without
parasitics: OpenROAD's extraction leaves their nets out of the SPEF, where the router's had kept
them. Commit 48de212 fixes both (the check takes the spare flop's tie net from its own instance
path; a port that drives no pin counts as dangling). Both steps were then run again on this build
from that commit and passed::

   flat timing: PASS, 6 sessions with positive slack and full parasitics
   free port timing: PASS, scan_en timed at SS FF with no negative slack

Neither fix changes a layout stage's result: the constraint check reads the database and stops or
passes. Both levels rebuilt from commit 48de212 in the working build (every stage, since the check
is one of the flow's inputs) gave routed DEFs equal to the run's byte for byte.

Before and after
----------------

Release 1.1 is the eighth run (commit b7727ab). Sign-off figures are from ``slack``, ``clocks``,
``power`` and ``ir``; flow figures from the final reports of the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - top setup at SS, every mode / ``scan_shift`` (ps)
     - +13.0 / +832.6
     - +30.6 / +883.0
   * - top hold at FF (ps)
     - +11.6
     - +11.9
   * - slice setup at SS / hold at FF (ps)
     - +27.3 / +9.7
     - +28.6 / +12.5
   * - flat timing setup / hold; into and out of the slices (ps)
     - +15.8 / +10.6; +144.8, +28.4
     - +29.8 / +11.9; +200.8, +33.5
   * - ``scan_en`` hold at FF, flat (ps)
     - +30.1
     - +34.7
   * - top ``clk_core`` registers at SS / TT / FF, sign-off (ps)
     - 577.6 / 437.9 / 357.6
     - 520.6 / 397.7 / 328.2
   * - top ``clk_cfg`` registers at SS / TT / FF, sign-off (ps)
     - 573.7 / 416.2 / 328.5
     - 534.7 / 401.8 / 322.7
   * - ``clk_cfg`` against ``clk_core`` at SS / TT / FF (ps)
     - -3.9 / -21.7 / -29.1
     - +14.2 / +4.0 / -5.4
   * - slice registers at SS / TT / FF, sign-off (ps)
     - 235.5 / 173.6 / 138.7
     - 248.4 / 182.8 / 146.1
   * - top ``clk_core`` mean at SS, flow; slice mean at SS, flow (ps)
     - 576.7; 237.7
     - 520.5; 248.4
   * - head buffers' eight clock pins at SS, flow (ps)
     - 592.0 to 597.8
     - 535.4 to 549.3
   * - skew, port skew at SS; clock-pin slew at TT: top / slice (ps)
     - 49.9, 29.4, 30.3 / 60.6, 32.0, 30.5
     - 32.5, 18.0, 24.9 / 48.5, 28.3, 31.2
   * - peak power: top / slice (mW)
     - 486.0 / 106.4
     - 487.6 / 106.6
   * - static IR drop: VDD, VDD_DIR, VSS / slice
     - 1.43, 1.17, 1.37% / 0.51%
     - 1.44, 1.17, 1.38% / 0.53%
   * - spares: groups, cells, share, largest reach to a flop and to a gate: top / slice
     - none
     - 101, 1,414, 2.29%, 19.7 and 20.0 um / 40, 680, 2.02%, 13.5 and 13.0 um
   * - cells: top / slice
     - 65,791 / 34,649
     - 65,577 / 35,705
   * - cell area: top / slice (um2)
     - 9,574.0 / 5,436.7
     - 9,610.1 / 5,569.7
   * - utilization, routed: top / slice
     - 67.2% / 61.6%
     - 67.2% / 62.4% (slice 56.0% at floorplan)
   * - SLVT share, routed: top / slice
     - 7.9% / 21.2%
     - 13.5% / 20.1%
   * - top's side of slice paths over 600 ps, flow
     - 24 (largest 712.0 ps), on release 1.1's layout timed on sign-off's parasitics
     - 8 (largest 631.1 ps)
   * - flow against sign-off, 20 worst setup and hold endpoints (ps)
     - -23.7 to +15.5, other worst paths
     - -1.1 to +3.1, the same worst paths
   * - hand-off read-back, largest difference (ps)
     - 0.90
     - 0.83

Power rose by 1.6 mW at the top (1.0 mW of it the four slices) and 0.24 mW in each slice, against
the target of release 1.1 plus the spares' own leakage (0.1 uW at TT). The top's repair after
global routing added about 1,200 hold buffers where release 1.1's added 167, and the slice has
about 300 more cells beside its 760 spare and tie cells. The cause was not traced: the slices'
views (now written from sign-off's parasitics, with clock-to-output arcs about 9 ps longer on
average at FF, since the slice's tree is 13 ps deeper), the spares and ``clk_cfg``'s chain changed
at once. Sign-off's clock power figure of the top
rose from 8.09 to 8.97 mW, and the slice's from 4.36 to 4.45 mW.

Not checked
-----------

``make signoff`` has not run in one piece on commit 48de212; its two changed steps were run on this
build. The TT corner of the flow's timing was not compared with sign-off's.
