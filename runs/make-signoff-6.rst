make signoff, sixth run from a clean clone
==========================================

The release 1.1 run: ``make signoff SIGNOFF_FLAGS=--release`` (six sign-off threads) on a clean
clone of commit d561848 with an empty build folder, from 04:04 to 05:56, with continuous
integration running beside it for its first 20 minutes on two steps of two threads. The commit
holds the new clock trees (record "Clock trees, release 1.1") and the record renewed on them:
the slice by a whole sign-off run with ``--record`` (SIGNOFF PASS, 28 passed), the top by
``--only slack,power,placement,routing --record`` and then ``--only power --record`` once the
slice's whole run had passed, since the top's power counts the slices only from a slice report
that says PASS. The RTL is that of commit 40103de.

The run first checked its prerequisites::

   check_prerequisites: PASS, 14 programs and Python modules found

Both sign-off runs passed with the release bars, and two of the project's steps failed::

   SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dir_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat timing: PASS, 6 sessions with positive slack and full parasitics
   signoff: 2 step(s) failed

The first is ``checks-extra``, at the clock power sum that this release added::

   clock_power: FAIL, build/signoff/dir_slice/power/instances.tsv:210216 holds a negative or non-finite power: _32560_	AND3x1_ASAP7_75t_R	-3.4675607112240325e-13	0.0	1.03034872300789e-10	1.0268811495572905e-10

Internal power may be negative where a cell's Liberty tables are, so the script was wrong to
refuse it. Commit 57ade93 accepts negative internal power, refuses negative switching and leakage
power (with a new case), and ``make checks-extra`` on the same build then passed every check,
the clock power sums among them: 4.355 mW in a slice and 8.092 mW in the top's own cells.

The second is the hand-off read-back::

   dir_slice  scan_shift  TT     setup   3730.810   3729.524     1.286  FAIL  differs by more than 1 ps
   handoff read-back: FAIL, 35 of 36 figures within 1 ps of sign-off or listed at a corner not judged (0 listed, judged at SS TT FF)

The slice's ``scan_shift`` files are written by the layout tool, because OpenROAD passes no clock
through a clock gate whose scan enable is held at 1 (record "make signoff, fifth run from a clean
clone"), and the layout tool's budget procedure can rank registers of nearly equal arrival
otherwise than sign-off's. The path has 3.7 ns of slack. It was not mended in this run and stays
open.

The routed DEF of both levels equals, byte for byte, that of the working build on which the trees
were judged and the record was written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (fifth run)
     - sixth run
   * - top setup at SS, ``slices_on`` / ``slices_off`` / ``scan_shift`` (ps)
     - +31.2 / +31.2 / +842.0
     - +6.5 / +20.4 / +834.8
   * - top hold at FF, every mode (ps)
     - +10.2
     - +11.6
   * - slice setup at SS / hold at FF (ps)
     - +18.8 / +10.2
     - +27.3 / +9.7
   * - top ``clk_core`` latency at SS / TT / FF, sign-off ``clocks`` (ps)
     - 809.5 / 580.3 / 447.7
     - 582.2 / 441.7 / 361.2
   * - top ``clk_cfg`` latency at SS / TT / FF (ps)
     - 749.6 / 513.0 / 381.6
     - 572.9 / 415.6 / 327.9
   * - slice latency at SS / TT / FF (ps)
     - 345.7 / 242.9 / 184.4
     - 235.5 / 173.6 / 138.7
   * - top skew, port skew at SS; clock-pin slew at TT (ps)
     - 53.9, 36.1; 24.2
     - 53.3, 33.7; 30.3
   * - slice skew, port skew at SS; clock-pin slew at TT (ps)
     - 100.9, 25.3; 30.1
     - 60.6, 32.0; 30.5
   * - power at peak, block / slice (mW)
     - 488.7 / 107.0
     - 486.3 / 106.4
   * - clock network power, top's own cells / slice (mW)
     - 7.59 / 4.88
     - 8.09 / 4.36
   * - static IR drop, VDD / VDD_DIR / VSS at the top; slice
     - 1.43% / 1.18% / 1.38%; 0.48%
     - 1.43% / 1.17% / 1.37%; 0.51%
   * - cell area, top / slice (um2)
     - 9,797.8 / 5,543.5
     - 9,580.0 / 5,436.7
   * - utilization, top / slice
     - 67.3% / 62.2%
     - 67.2% / 61.6%
   * - flat timing: setup at SS, hold at FF; into and out of the slices (ps)
     - +16.1, +10.3; +134.1, +43.1
     - +20.5, +10.6; +157.7, +29.3
   * - hand-off read-back within 1 ps
     - 36 of 36
     - 35 of 36

Die areas are unchanged (18,926.9 and 130,734.3 um2). Coverage (99.3% and 98.3% at the slice,
99.2% and 98.5% at the top) and mutants (90.0% and 100% at the slice, 100% and 95.0% at the top)
are those of release 1.0, since RTL and benches are the same.

Equivalence
-----------

Sign-off's ``rtl`` check of the slice again notes that 354 of its 20,351 compare points rest on
random cycles. The project's equivalence steps prove them (record "Equivalence of the slice's open
compare points"); the placed slice's proof ran in continuous integration on commit d561848 and
gave exit 0.

What was not checked
--------------------

- Sign-off's DRC covers a sample of windows of each die, and every SRAM and head buffer path and
  power figure rests on estimated views, as in release 1.0.
