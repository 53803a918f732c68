Slice sign-off, first whole run
===============================

The first whole sign-off of ``dir_slice`` ran on the layout of the slice RTL at commit 8ae76b3
(twelve tracker entries), routed by the run "Slice route with twelve tracker entries", with the
bench of commit a7eb267. It took 14.7 minutes on six cores and ended SIGNOFF FAIL with 24 checks
passed.

::

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        13 of 13 items passed
   ERROR power        0 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   FAIL  clocks       12 of 15 items passed
         fail slew/slices_on/TT: 60.939 ps (at most 60), u_tracker.resume_lookup[71]$_DFFE_PP_/CLK; 2 of 6336 pins over
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
   figures: synth_cells=29202 die_area_um2=18927 cell_area_um2=5481.9 setup_slack_ns=0.009763 hold_slack_ns=0.010163

Setup slack was +9.8 ps and hold slack +10.2 ps over every mode and corner. The mutant check
passed on this bench with survivors 4, 18, 25 and 31 in the general draw and 105 in the control
draw; 4 and 31 are equivalent by the reasoning in the slice bench's comments, and 18, 25 and 105
change no behaviour that the specification fixes at the ports.

Three items failed.

- ``power`` and ``ir`` could not run because the configuration named the workload by its
  plusargs instead of the run's name. The name was corrected to ``test=throughput,seed=10`` and
  both were run again on their own.
- ``clocks``: two clock pins in the tracker reach 60.9 ps of slew at the typical corner against
  ASAP7's 60 ps. They hang on one leaf buffer of the tree, which needs to be sized up.
- ``record``: ``runs/signoff.csv`` has no row for the slice until a run is made with
  ``--record``.

The separate run of ``power`` and ``ir`` on the same layout passed::

   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 28 pin shapes on M6; VSS over its 28 pin shapes on M6
   figures: power_mw=106.41 macro_power_mw=93.34 leakage_power_mw=2.18 ir_drop_pct=0.56 ir_drop_mv=3.93

The slice's own grid drops 0.56% against its share of 0.8%, fed at its M6 pins. The workload is
the slice bench's throughput run, a lookup per cycle on hits spread over the four banks, which
is an estimate of the peak case (its lines are not shared by all 16 hosts).
