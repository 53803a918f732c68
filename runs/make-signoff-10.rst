make signoff, tenth run from a clean clone
==========================================

The release 1.3 run: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=11`` on a clean clone
of commit 548e9a6 with an empty build folder, started at 01:10. The commit holds the repaired top
RTL, the two new bench tests, the slice's peak power workload, the SLVT step and the ``clk_cfg``
trim fix (record "Pooled launch order and BI tag life, release 1.3"). Synthesis and layout gave
routed DEFs of both levels equal byte for byte to the working build's.

The slice's record had been renewed by a whole ``--record`` run before the clone was made. The
top's rows were renewed on the working build while the clone's layout ran (commit ecf1027) and
that file was copied into the clone before the top's sign-off ended. Beside the run, CI passed 10
of 10 on ecf1027 (1,194 s).

First pass
----------

::

   check_prerequisites: PASS, 15 programs and Python modules found
   SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dir_top (not signed off): 28 passed; failed: structure; not applicable: lock, frozen, antenna, rebuilt, faults
     listed: 5 [[allow]] names that match no finding: constant_output head*_bisnp_data[13], ...
   free port timing: fault: FF: slack -0.3 ps from scan_en
   timing correlation of dir_top: FAIL: 1 items over 5.0 ps or apart

- The top's ``structure`` check failed on five ``[[allow]]`` entries for constant outputs
  (``head*_bisnp_data[13]`` to ``[17]``) that matched no finding, since those bits carry the
  slices' life now. Every other check of the top passed, the release bars included. Commit
  d37ec0d removes the entries from ``signoff/dir_top.toml`` and ``signoff/eco_top.toml``.
- The SLVT steps, run on the working build beside the clone, counted the fill and tap cells of
  the routed netlists as logic (13.05% in the slice, against 20.50% of its logic cells). Commit
  68f5d72 mends the script and adds a failing case; the script, its make file and the case were
  copied into the clone before its SLVT step ran.
- ``scan_en`` timed as data in flat timing missed its hold budget by 0.3 ps at FF (release 1.2:
  +34.7 ps), from the port through four top buffers (68 ps) into
  ``u_slice0/u_conflict.request_tag[135]``'s scan enable, whose slice clock runs 55 ps after the
  reference register that the budget counts from. The top's flow repairs hold on ``scan_en``, but
  the slices' timing views carry no check on that pin, since every mode holds it constant: the
  repair read an infinite slack there. Raising its margin (commit da81acb) therefore changed
  nothing. Commit 14379d1 puts one delay cell (HB4xp67) in front of each slice's ``scan_en`` pin.
- One of the top's 20 worst setup endpoints, ``g_head[2].u_ingress.u_buffer.u_macro/raddr_in[4]``,
  read 41.1 ps in the flow and 48.0 ps in sign-off, 6.9 ps apart against the bar of 5 ps, the flow
  on the pessimistic side. Not traced.

The make process was stopped during its hand-off step. The clone was brought to 14379d1, whose
commits after 548e9a6 change the SLVT script, the top's allow entries, the scan enable's delay
cells, documents, records and pictures. ``make layout`` in the clone rebuilt both levels; the slice
came out as before and the top with the four delay cells.

Second pass
-----------

The top's sign-off ran again with ``--release`` on the rebuilt layout, and two scripts ran the
other steps of ``SIGNOFF_STEPS`` on the same build: those that read the layout alone beside the
top's sign-off, the rest after it. The slice's layout was byte for byte the first pass's, so its
sign-off of the first pass stands.

::

   SIGNOFF PASS dir_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   slvt_share: PASS, dir_slice has 34945 cells, SLVT 20.50% (at most 28%)
   slvt_share: PASS, dir_top has 64225 cells, SLVT 13.91% (at most 28%)
   handoff read-back: PASS, 36 of 36 figures within 1 ps of sign-off or listed at a corner not judged (0 listed, judged at SS TT FF)
   flat timing: PASS, 6 sessions with positive slack and full parasitics
   free port timing: PASS, scan_en timed at SS FF with no negative slack
   timing correlation of dir_top: FAIL: 5 items over 5.0 ps or apart
   SIGNOFF PARTIAL eco_slice (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record
   signoff run signoff/eco_top.toml: killed for memory; run again, 14 checks passed, stopped before drc, ir and the audits

Every other step passed, each failing case of the project's checks included. The ``lock`` check
reads the specification's limits beside the checkout and is not applicable in a clone.

The slice's ECO trial sign-off first failed ``power`` and ``ir``: its configuration had been given
the peak run as workload, which the trial's own bench list does not hold. Commit 8fdf240 gives it
the throughput run again, and the rerun passed. The top's ECO trial sign-off was killed once by
the kernel for memory, beside the top's sign-off and CI. Run again alone, it passed ``size``,
``structure``, ``equiv``, ``placement``, ``crossings``, ``frozen``, ``rtl``, ``parasitics``,
``electrical``, ``slack``, ``corners``, ``power``, ``grid`` and ``lvs``, and was stopped to end the
session before ``drc``, ``ir``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` ran.

The timing correlation fails on three of the top's 20 worst setup endpoints, data registers of
slice 0's RwD crossbar (``g_channel[0].u_link.slice_rwd_data[13]``, ``[15]`` and ``[33]``), which
read 5.9, 6.0 and 10.6 ps worse in the flow than in sign-off. The flow is the pessimistic side,
and both name the same worst setup and hold paths. Not traced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 (ninth run)
     - release 1.3 (tenth run)
   * - setup at SS / hold at FF, top (ps)
     - +30.6 / +11.9
     - +39.2 / +11.5
   * - setup at SS / hold at FF, slice (ps)
     - +28.6 / +12.5
     - +28.6 / +12.5
   * - ``clk_core`` top registers at SS / TT / FF (ps)
     - 520.6 / 397.7 / 328.2
     - 570.4 / 434.5 / 356.6
   * - ``clk_cfg`` against ``clk_core`` at SS / TT / FF (ps)
     - +14.2 / +4.0 / -5.4
     - +5.7 / -1.1 / -8.0
   * - skew, port skew at SS; clock-pin slew at TT, top (ps)
     - 32.5, 18.0, 24.9
     - 37.6, 26.3, 25.2
   * - peak power: top / slice (mW)
     - 487.6 / 106.6 (slice on the throughput run)
     - 499.0 / 109.2 (slice on the peak run)
   * - static IR: VDD, VDD_DIR, VSS / slice (%)
     - 1.44, 1.17, 1.38 / 0.53
     - 1.47, 1.20, 1.41 / 0.60
   * - cells, cell area, top
     - 65,577, 9,610.1 um2
     - 65,841, 9,766.0 um2
   * - flat timing: setup at SS / hold at FF (ps)
     - +29.8 / +11.9
     - +39.0 / +11.5
   * - ``scan_en`` as data: hold at FF (ps)
     - +34.7
     - +8.9 (-0.3 in the first pass)
   * - hand-off read-back, largest difference (ps)
     - 0.83
     - 0.16
   * - SLVT share routed, logic cells: top / slice
     - not judged
     - 13.9% / 20.5%
