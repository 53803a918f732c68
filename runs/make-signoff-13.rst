make signoff, thirteenth run from a clean clone
===============================================

The release 1.4 run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` on a clean clone
of commit cc7cc81 with an empty build folder and an empty ``HOME``, on the same machine as the
twelfth run, whose ``python3`` has no ``matplotlib``; started at 21:36 on 26 December and ended at
23:57 (2 h 20 min), in one piece, with nothing changed in the clone or its build while it ran.
The commit is the twelfth run's (record "make signoff, twelfth run from a clean clone, on a
machine without a plotting package") with the IR map's note written only where the map marks a
point, and the maps in ``doc/`` drawn again.

CI (``.ci/run`` on a clean clone of cc7cc81, empty ``HOME``, two steps of two threads) passed 10
of 10 in 1,338 s, side by side with the first 23 minutes of this run.

::

   check_prerequisites: PASS, 15 programs and Python modules found
   SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dir_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   slvt_share: PASS, dir_slice has 35826 cells, SLVT 15.92% (at most 28%)
   slvt_share: PASS, dir_top has 65795 cells, SLVT 13.99% (at most 28%)
   ir_map: VDD worst drop 10.18 mV, 1.454% (limit 11.20 mV)
   ir_map: VDD_DIR worst drop 12.92 mV, 1.846% (limit 16.80 mV)
   handoff read-back: PASS, 36 of 36 figures within 1 ps of sign-off or listed at a corner not judged (0 listed, judged at SS TT FF)
   flat timing: PASS, 6 sessions with positive slack and full parasitics
   free port timing: PASS, scan_en timed at SS FF with no negative slack
   spare_report: PASS (dir_slice, dir_top)
   timing correlation: PASS (dir_slice, dir_top)
   SIGNOFF PARTIAL eco_slice (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL eco_top (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   signoff: 0 step(s) failed

Every step passed, each failing case of the project's checks included. The ``lock`` check is not
applicable in a clone (the specification's limits lie beside the checkout); the ECO trials'
sign-offs ran the logic, timing, layout and decks groups. The machine's used memory peaked at
41.6 GB of 47 GB (one-minute samples, at 22:42, the top's sign-off beside the top ECO trial's).

Against the twelfth run
-----------------------

- Routed DEFs of both levels: equal byte for byte.
- Every figure in both levels' sign-off reports: equal, run times aside.
- Flat timing: setup +29.6 ps at SS, hold +11.1 ps at FF (into the slices +162.4 / +41.9 ps, out
  of them +33.6 / +60.8 ps); ``scan_en`` hold +8.8 ps at FF. Equal.
- Hand-off read-back: 36 of 36 within 1 ps, largest difference 0.25 ps (``dir_top`` functional
  setup at SS, 29.636 ps read back against 29.889 ps). Equal.
- IR maps: equal byte for byte to ``doc/ir_VDD.png`` and ``doc/ir_VDD_DIR.png``.

The figures are those of the README's Release 1.4 table: setup at SS +29.9 ps top and +29.3 ps
slice, hold at FF +11.1 and +14.3 ps, peak power 498.7 and 109.2 mW, IR 1.46% top (VSS) and 0.67%
slice, 67,411 and 36,586 cells.
