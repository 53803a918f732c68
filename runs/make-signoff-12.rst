make signoff, twelfth run from a clean clone, on a machine without a plotting package
=====================================================================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` on a clean clone of commit 52bcc4e
with an empty build folder and an empty ``HOME``, on a machine whose ``python3`` has no
``matplotlib`` (``import matplotlib`` fails in it and in the machine's other Python), started at
19:20 on 26 December and ended at 21:32, in one piece, with nothing changed in the clone or its
build while it ran.

At commit ca96455 ``make signoff`` stopped at its first step on such a machine::

   check_prerequisites: FAIL, no Python module matplotlib in python3
   check_prerequisites: FAIL, 1 missing, 15 found; see Installing in README.md

Only the IR maps (a step of ``make signoff`` and two files of the hand-off package) and the spare
maps imported it. Commit 52bcc4e draws both kinds of map with ``scripts/raster.py`` (NumPy, a
5 x 7 pixel font of its own and a PNG writer on zlib), and the prerequisite check names the
modules that the steps import, now ``tkinter``, ``tomllib`` and ``numpy``. The commit changes no
layout script, constraint, setting or sign-off file.

CI (``.ci/run`` on a clean clone, empty ``HOME``, two steps of two threads) passed 10 of 10 on
commit 52bcc4e in 1,171 s, side by side with the first 20 minutes of this run.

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
   timing correlation: PASS (dir_slice, dir_top)
   SIGNOFF PARTIAL eco_slice (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL eco_top (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   signoff: 0 step(s) failed

Every step passed, each failing case of the project's checks included (the scan check, the
spare report, the ECO stage's refusals and the others). The ``lock`` check reads the
specification's limits beside the checkout and is not applicable in a clone. The ECO trials'
sign-offs ran the logic, timing, layout and decks groups, as in every release run. The machine's
used memory peaked at 40.3 GB of 47 GB (one-minute samples).

The same layout
---------------

The routed DEFs of both levels are equal byte for byte to those of a working build made at the
same time from commit ca96455, whose layout scripts are release 1.4's. Every sign-off figure read
from both levels' reports equals the eleventh run's (record "make signoff, eleventh run from a
clean clone") to the digit that the README gives: setup at SS +29.9 ps top and +29.3 ps slice,
hold at FF +11.1 and +14.3 ps, peak power 498.7 and 109.2 mW, IR 1.46% (top, VSS) and 0.67%
(slice), ``clk_core`` latency 567.7 ps with 41.4 ps of skew and 23.7 ps of port skew, clock-pin
slew 26.0 ps, 67,411 and 36,586 cells, cell area 9,910.2 and 5,632.0 um2. Flat timing read setup
+29.6 ps at SS and hold +11.1 ps at FF (into the slices +162.4 / +41.9 ps, out of them +33.6 /
+60.8 ps), ``scan_en`` hold +8.8 ps at FF; the largest hand-off read-back difference was 0.25 ps
(``dir_top`` functional setup at SS).

After the run
-------------

The new IR map wrote its note on the slices' current points under the VDD map too, which marks
none (the slices draw on VDD_DIR). Commit e547c2e writes the note only where the map marks a
point. On the same build, at commit cc7cc81, ``make pictures-ir handoff check-handoff`` drew
both maps again (the ones in ``doc/``), gathered the package and read it back: 36 of 36 within
1 ps, largest difference 0.25 ps. The thirteenth run (record "make signoff, thirteenth run from
a clean clone") ran the whole target again on that commit.
