make signoff, fifth run from a clean clone
==========================================

The release run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=10`` on clean clones with
empty build folders, so that each level's sign-off applies the release bars (``signoff run
--release``). The top now has the wider head buffer straps (record "Head buffer supply strap, trial
run") and the hand-off package stands alone; the RTL is that of commit 40103de and the slice is
unchanged.

Attempts that decided nothing
-----------------------------

- ``SIGNOFF_FLAGS="--record --release"`` stopped at once at the slice: ``SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your own``. A release run
  compares its figures with ``runs/signoff.csv`` and does not write it, so the Makefile's comment
  now says that the two flags don't go together.
- A run of commit b52fd24 with ``--release`` alone was cut off by a machine stop during the top's
  sign-off, after the slice's had passed.

First whole run, commit b52fd24
-------------------------------

On a fresh machine, from 17:16 to 19:33. Both sign-off runs passed with the release bars::

   SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dir_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: 1 step(s) failed

The step that failed is the project's read-back of the hand-off package (``make check-handoff``)::

   dir_top    slices_on   FF     setup    249.745    251.385    -1.640  FAIL  differs by more than 1 ps
   dir_top    slices_off  FF     setup    249.745    251.385    -1.640  FAIL  differs by more than 1 ps
   handoff read-back: FAIL, 34 of 36 figures within 1 ps of sign-off or listed at a corner not judged (0 listed, judged at SS FF)

The worst setup path at FF is the same in both sessions (``head3_birsp_data[17]`` into the BIRsp
queue of head 3), but its input delay hangs on another register. Sign-off's timing report launches
it from ``g_channel[1].u_link.slice_rwd_data[39]`` (clock at 474.7 ps), the package's SDC from
``g_head[2].u_ingress.g_rwd_queue[3].u_queue.g_ring.entry[0][11]`` (476.2 ps). The budget
procedure of the sign-off installation, which the project's constraints call, has one body for
OpenROAD and OpenSTA and another for tools without OpenSTA's inner commands, such as the layout
tool that wrote the package's SDC; the two ranked two registers of nearly equal mean arrival
differently.

Written in OpenROAD instead, from the routed DEF, the top's FF files named sign-off's register. The
slice's ``scan_shift`` files then read setup back 7.7 ps (SS), 4.5 ps (TT) and 1.7 ps (FF) under
sign-off's: with ``scan_en`` held at 1 OpenROAD passes no clock through the clock gates, so the
procedure saw 1,263 of the slice's 6,336 registers and took their mean arrival, 354.6 ps at SS,
against 345.7 ps for all of them, which equals sign-off's figure. In ``slices_on`` the same session
saw all 6,336 and 345.7 ps. Commit 4163f77 therefore writes the functional modes in OpenROAD and
``scan_shift`` in the layout tool, as before, and judges TT as well as SS and FF. On the same build
the read-back then passed 36 of 36 at SS, TT and FF, the largest difference 0.54 ps, and
``check-handoff-fails`` and the flat timing steps passed again.

Second whole run, commit 4163f77
--------------------------------

On the same machine, from 20:09 to 22:09, with continuous integration running beside it on two
steps of two threads. Every step passed::

   SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dir_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   handoff read-back: PASS, 36 of 36 figures within 1 ps of sign-off or listed at a corner not judged (0 listed, judged at SS TT FF)
   flat timing: PASS, 6 sessions with positive slack and full parasitics
   signoff: 0 step(s) failed

Both reports carry ``"release": true``. The routed DEF and netlists of both levels equal the first
run's byte for byte, every figure of both sign-off reports equals the first run's except the
bench's simulation time, and the read-back table and both IR maps are the same files.

The read-back, in ps (read back against sign-off, worst of the modes that agree; SRAM paths are
estimates):

.. list-table::
   :header-rows: 1

   * - level, modes
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - ``dir_top``, functional
     - 31.257 / 26.016 against 31.216 / 26.015
     - 175.501 / 15.737 against 175.693 / 15.737
     - 251.213 / 10.180 against 251.385 / 10.180
   * - ``dir_top``, ``scan_shift``
     - 842.073 against 842.045
     - 897.115 against 897.088
     - 924.079 against 924.070
   * - ``dir_slice``, functional
     - 18.714 / 26.346 against 18.777 / 26.347
     - 114.143 / 14.680 against 114.061 / 14.683
     - 159.198 / 10.168 against 159.208 / 10.167
   * - ``dir_slice``, ``scan_shift``
     - 3,619.312 against 3,618.776
     - 3,714.213 against 3,714.062
     - 3,759.415 against 3,759.208

Figures
-------

The slice's figures equal the fourth run's value for value. The top's, from the sign-off report:

.. list-table::
   :header-rows: 1

   * - figure
     - fourth run (strap 0.408 um)
     - fifth run (strap 0.792 um)
   * - setup at SS, ``slices_on`` / ``slices_off`` / ``scan_shift`` (ps)
     - +18.0 / +21.1 / +833.5
     - +31.2 / +31.2 / +842.0
   * - hold at FF, every mode (ps)
     - +10.9
     - +10.2
   * - clock latency, skew, port skew at SS (ps)
     - 835.7, 44.4, 27.6
     - 809.5, 53.9, 36.1
   * - clock-pin slew at TT (ps)
     - 29.1
     - 24.2
   * - static IR drop at peak, VDD / VDD_DIR / VSS
     - 1.53% / 1.18% / 1.41%
     - 1.43% / 1.18% / 1.38%
   * - power at peak (mW)
     - 489.3
     - 488.7
   * - cell area (um2), utilization
     - 9,958.4, 67.5%
     - 9,797.8, 67.3%
   * - wire length (um)
     - 747,808
     - 742,454
   * - die area against the goal of 131,000 um2
     - 130,734.3
     - 130,734.3
   * - flat timing: setup at SS, hold at FF, functional modes (ps)
     - +17.1, +10.3
     - +16.1, +10.3
   * - flat timing: into and out of the slices at SS (ps)
     - +114.1, +27.2
     - +134.1, +43.1

The goals passed at both levels: die areas 18,926.9 um\ :sup:`2` (goal 19,000) and
130,734.3 um\ :sup:`2` (131,000), and at the top ``bench_lookups_per_kcycle`` 995 (at least 990) and
``bench_hit_latency_cycles`` 9 (at most 10). ``record`` passed 16 of 16 at the slice and 22 of 22 at
the top against the fourth run's record; the top's setup moved 13.2 ps of the 20 ps allowed.
After the run the top's record was renewed with ``signoff run signoff/dir_top.toml --only
slack,power,placement,routing --record -j 4`` on the first whole run's build, whose routed DEF and
netlists equal the second run's byte for byte: ``runs/signoff.csv`` now holds setup 0.031216 ns,
hold 0.01018 ns, 488.657 mW, a cell area of 9,797.77 um\ :sup:`2` and 742,454 um of wire for the
top. The slice's figures did not move.

The flat timing session gives the top's own worst setup at SS as +16.1 ps, as the layout flow's own
timing does, while sign-off gives +31.2 ps for the same layout; in the fourth run the two were 17.1
and 18.0. Both are positive, and the cause of the difference was not looked into.

Notes of the release run: ``lock`` is not applicable (a clean clone has no specification folder
beside it; ``signoff lock`` in the working checkout passes), DRC ran on 42 of the slice's 208 and
278 of the top's 1,386 windows, and every SRAM timing, power and IR figure is an estimate.
