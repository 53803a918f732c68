make signoff, eleventh run from a clean clone
=============================================

The release 1.4 run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=6`` on a clean clone
of commit 1b46f64 with an empty build folder, started at 07:46 on 26 December and ended at 09:58,
in one piece, with nothing changed in the clone or its build while it ran. The commit holds the
flow's slice output path bounds and the longest-path report (record "Slice pin paths held to
their budget"), the timer setting and the one-corner endpoint sessions (record "Timing
correlation: inputs that switch together"), the slice ECO trial's peak workload, the two lanes of
``make signoff``, and ``runs/signoff.csv`` renewed on the same layout in the working build (a
whole slice sign-off with ``--record``, the top's bench, slack, power, placement and routing with
``--record``). Synthesis and layout in the clone gave routed DEFs of both levels equal byte for
byte to the working build's.

After the layout, the release lane (slice sign-off, top sign-off, then the project's checks) and
the trial lane (both ECO trials, their SLVT step and their sign-off runs) ran side by side. The
top's sign-off and the top ECO trial's sign-off overlapped for about 80 minutes; the machine's
used memory peaked at 41.1 GB of 47 GB (one-minute samples, 7.2 GB left),
so a machine with less memory should run it with fewer sign-off threads.

::

   check_prerequisites: PASS, 16 programs and Python modules found
   SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dir_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan shift: ... SCAN PASS (both levels, 20 chains)
   slvt_share: PASS, dir_slice has 35826 cells, SLVT 15.92% (at most 28%)
   slvt_share: PASS, dir_top has 65795 cells, SLVT 13.99% (at most 28%)
   handoff read-back: PASS, 36 of 36 figures within 1 ps of sign-off or listed at a corner not judged (0 listed, judged at SS TT FF)
   flat timing: PASS, 6 sessions with positive slack and full parasitics
   free port timing: PASS, scan_en timed at SS FF with no negative slack
   spare_report: PASS (slice 1.97%, top 2.22%)
   timing correlation: PASS (dir_slice)
   timing correlation: PASS (dir_top)
   SIGNOFF PARTIAL eco_slice (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   SIGNOFF PARTIAL eco_top (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   signoff: 0 step(s) failed

Every step passed, each failing case of the project's checks included. The ``lock`` check reads
the specification's limits beside the checkout and is not applicable in a clone; ``signoff lock``
passes in the working repository at the release commit. The ECO trials' sign-offs ran the logic,
timing, layout and decks groups; the function group is left out by design (the locked benches
test the released function; each trial's directed bench passed, and failed on the frozen RTL).

Flat timing after the run
-------------------------

The release run's flat timing passed with setup +21.8 ps at SS, inside ``u_slice2``
(``u_input.s0_lookup[31]`` to ``u_rsp_fifo.valid``), 7.5 ps under the slice's own sign-off figure.
Its sessions had started the layout tool without the timer setting of the layout's sessions, so
they timed gate inputs that carry one signal as switching together. Commit 382b2bb gives them the
setting; the clone was brought to that commit (it changes only ``tools/flat_timing.mk`` and
documents), and ``make flat-timing flat-timing-scan-enable`` ran again on the same build: setup
+29.6 ps at SS (the levels' own 30.0 ps), hold +11.1 ps at FF, ``scan_en`` hold +8.8 ps at FF, setup
5,936.1 ps at SS. No layout step ran again.

ECO trials
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Spares used
     - Nets rerouted
     - Layers changed
     - Setup SS / hold FF, stage's timing (ps)
     - Sign-off run
   * - slice
     - 1 (AND2x2)
     - 13, 8 of them neighbours that the router moved
     - M1 to M5
     - +18.2 / +14.4
     - 22 passed, power 109.2 mW and IR 0.64% / 0.67% on the peak run
   * - top
     - 26 (AND2x2 8, AO21x1 5, BUFx4 5, INVx1 4, NOR2x1 3, SDFHx1 1)
     - 58
     - M1 to M7
     - +23.2 / +11.3
     - 22 passed, setup +31.2 ps, hold +11.1 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3 (tenth run)
     - release 1.4 (eleventh run)
   * - setup at SS / hold at FF, top (ps)
     - +39.2 / +11.5
     - +29.9 / +11.1
   * - setup at SS / hold at FF, slice (ps)
     - +28.6 / +12.5
     - +29.3 / +14.3
   * - ``clk_core`` top registers at SS / TT / FF (ps)
     - 570.4 / 434.5 / 356.6
     - 564.6 / 427.8 / 349.7
   * - ``clk_cfg`` against ``clk_core`` at SS / TT / FF (ps)
     - +5.7 / -1.1 / -8.0
     - +3.1 / -2.4 / -8.8
   * - slice registers from its pin at SS / TT / FF (ps)
     - 248.4 / 182.8 / 146.1
     - 245.1 / 181.3 / 145.7
   * - skew, port skew at SS; clock-pin slew at TT, top (ps)
     - 37.6, 26.3, 25.2
     - 41.4, 23.7, 26.0
   * - head buffers' eight clock pins at SS, flow (ps)
     - 586.6 to 597.4
     - 589.6 to 592.9
   * - peak power: top / slice (mW)
     - 499.0 / 109.2
     - 498.7 / 109.2
   * - static IR: VDD, VDD_DIR, VSS / slice VDD, VSS (%)
     - 1.47, 1.20, 1.41 / 0.58, 0.60
     - 1.45, 1.20, 1.46 / 0.64, 0.67
   * - cells, cell area: top / slice (flow)
     - 65,841, 9,766.0 um2 / 35,705, 5,569.7 um2
     - 67,411, 9,910.2 um2 / 36,586, 5,632.0 um2
   * - SLVT share routed, logic cells: top / slice
     - 13.9% / 20.5%
     - 14.0% / 15.9%
   * - spares: share; register to flop, logic cell to gate (um)
     - slice 2.02%; top 2.28%, 17.4, 19.9
     - slice 1.97%, 14.8, 14.9; top 2.22%, 18.2, 21.0
   * - slice pin paths, longest top side over 600 ps
     - eleven (worst-slack path per pin), up to 671.2 ps
     - none, worst 594.1 ps (``u_slice3/birsp_ready``)
   * - flow against sign-off, 20 worst setup and hold endpoints
     - slice within 3.1 ps; top three endpoints 5.9 to 10.6 ps over
     - slice within 0.3 ps, top within 0.6 ps; the same worst paths
   * - flat timing: setup at SS / hold at FF (ps)
     - +39.0 / +11.5
     - +21.8 / +11.1 in the run; +29.6 / +11.1 with the timer setting
   * - ``scan_en`` as data: hold at FF (ps)
     - +8.9
     - +8.8
   * - hand-off read-back, largest difference (ps)
     - 0.16
     - 0.25
   * - top scan chains 0 to 3
     - 3,877, 3,878, 3,878, 162
     - 3,939, 3,939, 3,940, 162
   * - mutants: slice all / top control survivors
     - 3 / 1
     - 3 / 1 (the same mutants)

The top's setup margin fell from +39.2 to +29.9 ps: the slice output paths are now repaired to
their budget, and the flow's repair aims at 30 ps on sign-off's parasitics, which the layout
reached. It is above the +25 ps target.
