# Coherence directory for a CXL 3 multi-headed memory expander

This repository holds the shared-memory coherence directory of a CXL 3 multi-headed memory
expander, on ASAP7 at 1.0 GHz. Four host heads send M2S requests for up to 16 hosts. The
directory keeps a tag, state, sharer vector and owner for every line that the hosts cache,
back-invalidates the other holders before it grants ownership, and forwards every request to one
of four DRAM channels. The top level `dir_top` holds four hardened slices `dir_slice`
(`u_slice0` to `u_slice3`) on the switched rail VDD_DIR, each with sixteen 128x64 directory SRAMs
and twelve tracker entries, and its own head buffers, crossbars, response queues, clamps,
AXI4-Lite registers and power controller on VDD.

![dir_top after routing: the four slices in a row under the north band](doc/layout_top.png)

The picture is drawn by `make picture-top` (`scripts/layout_picture.tcl`) from the routed top of
the release 1.4 layout.

## Release 1.4

**Release 1.4 is commit cc7cc81.** The thirteenth `make signoff`, run with
`SIGNOFF_FLAGS=--release` on a clean clone of that commit with an empty `HOME`, on a machine whose
`python3` has no plotting package, ran in one piece with every step passing: SIGNOFF PASS for
`dir_slice` (28 passed) and `dir_top` (29 passed, the slice by its views), both with the release
bars, `goals` and `record`; every project step, the timing correlation included; both ECO trials
and their sign-off runs (22 checks each) (record "make signoff, thirteenth run from a clean
clone"). Its layout scripts, constraints and sign-off files are those of commit 1b46f64, first
released as 1.4 (record "make signoff, eleventh run from a clean clone"), and every sign-off
figure below is the same in both runs. The commits since then change only two things: the
flat timing sessions take the layout's timer setting (commit 382b2bb), and the IR and spare maps
are drawn by the project's own `scripts/raster.py` with NumPy, so `make signoff` needs no Python
package beyond NumPy (record "make signoff, twelfth run from a clean clone, on a machine without
a plotting package").

Release 1.4 keeps release 1.3's RTL, benches and slice netlist, and lays both levels out again
with four mends to the flow and the sign-off runs:

- The layout's clock tree, global route and route stages hold the top's side of every path from a
  slice output within its budget (600 ps, 630 ps for the ready outputs), and the final report
  gives the longest top side through each slice pin. No path is over 600 ps now (record "Slice
  pin paths held to their budget"; specification, Slice port budgets).
- The flow times gates as sign-off's timer does, and writes its endpoint slacks one corner a
  session with output delays counted as sign-off counts them; `make timing-correlation` reads
  paths to output ports too (record "Timing correlation: inputs that switch together").
- The slice ECO trial's sign-off judges power and IR on the peak run, as the slice's own does.
- `make signoff` runs the ECO trials beside the release steps, so that it runs in one piece.

| figure | release 1.3 | release 1.4 | target |
|---|---|---|---|
| setup at SS, every mode, sign-off: top / slice | +39.2 / +28.6 ps | +29.9 / +29.3 ps | at least +25 ps |
| hold at FF, sign-off: top / slice | +11.5 / +12.5 ps | +11.1 / +14.3 ps | positive |
| slice pin paths: top side over 600 ps (final report) | eleven, up to 671.2 ps (worst-slack path per pin) | none; worst 594.1 ps (`u_slice3/birsp_ready`), every valid and data output under 553 ps | no valid output or response bit over 600 ps, none over 631.1 ps |
| flow against sign-off, 20 worst setup (SS) and hold (FF) endpoints | slice within 3.1 ps; top: three endpoints 5.9 to 10.6 ps over | slice within 0.3 ps, top within 0.6 ps; every top endpoint within 2.0 ps; same worst paths | within 5 ps, same worst path |
| ECO trials' sign-off (logic, timing, layout, decks) | slice 22 passed (throughput workload); top stopped after 14 checks | slice 22 passed (peak workload: 109.2 mW, IR 0.64 / 0.67%); top 22 passed | every check passes |
| `make signoff` | finished by hand after a failed first pass | in one piece, 0 steps failed, 2 h 20 min, on a machine with no plotting package | every step passes |
| `clk_core` top registers, mean at SS / TT / FF, sign-off `clocks` | 570.4 / 434.5 / 356.6 ps | 564.6 / 427.8 / 349.7 ps | flow's mean at SS at most 600 ps (564.5) |
| `clk_cfg` against `clk_core` at SS / TT / FF | +5.7 / -1.1 / -8.0 ps | +3.1 / -2.4 / -8.8 ps | within 15 ps |
| slice registers from its pin at SS / TT / FF, sign-off | 248.4 / 182.8 / 146.1 ps | 245.1 / 181.3 / 145.7 ps | flow's mean at SS at most 300 ps (245.2) |
| head buffers' eight clock pins at SS, flow | 586.6 to 597.4 ps | 589.6 to 592.9 ps | within 30 ps |
| peak power, sign-off: top / slice | 499.0 / 109.2 mW | 498.7 / 109.2 mW | see below |
| static IR drop: VDD, VDD_DIR, VSS / slice | 1.47, 1.20, 1.41% / 0.60% | 1.45, 1.20, 1.46% / 0.67% | 1.6% / 0.8% |
| cells, cell area: top / slice | 65,841, 9,766.0 um2 / 35,705, 5,569.7 um2 | 67,411, 9,910.2 um2 / 36,586, 5,632.0 um2 | |
| SLVT share, routed, of logic cells: top / slice | 13.9% / 20.5% | 14.0% / 15.9% | at most 28% |
| spares: share of logic cells, register to flop, logic cell to gate | slice 2.02%, 13.5 um, 13.0 um; top 2.28%, 17.4 um, 19.9 um | slice 1.97%, 14.8 um, 14.9 um; top 2.22%, 18.2 um, 21.0 um | about 2%, 30 um |

Sign-off figures are from the thirteenth run (the eleventh and twelfth gave the same), flow
figures from the final reports of the same layout. Release 1.3 was commit 8fdf240 (record "make signoff, tenth run from a clean clone"),
release 1.2 commit 48de212, release 1.1 commit b7727ab and release 1.0 commit 4163f77.

Still open, each with its best figure and cause:

- Peak power. Release 1.2 missed its bar of release 1.1 plus the spares' leakage (486.0 and
  106.4 mW) by 1.6 and 0.24 mW. Since release 1.3 the slice is measured at the specified peak,
  which adds 2.6 mW a slice and 10.4 mW at the top, so the figures (498.7 and 109.2 mW) no longer
  compare with that bar. The cause of release 1.2's extra hold buffers at the top (about 1,200 after
  global routing, release 1.1: 167) was not traced.
- The top's power workload reads two lines of each four-way set, so half of the directory words
  that each lookup reads are cleared; only the slice's run fills every way.
- `workload_seeds`: `lookups_per_kcycle` is 995 at seed 1, the run that sign-off takes, but under
  990 at 20 of 32 seeds (least 971, mean 986.1) (record "Workload throughput", review row RN-1).
- A BIRspI answered after 31 or more further releases of the slice reset would be taken as one of
  the present life, since the life has five bits (interface, Slice reset).
- Sign-off's modes hold `scan_en` constant, and the slices' timing views carry no check on their
  `scan_en` pins, so only the project's own flat timing run times it (`make
  flat-timing-scan-enable`, +8.8 ps of hold at FF).
- The ECO stage's open review rows ER-4 to ER-8, ER-10, ER-12 and ER-13: no trial crosses the
  slice row, the hold delay spares are not used, the clamp, UPF and scan checks do not run on an
  ECO netlist, a slice ECO writes no views for the top, and a port edit can leave loads undriven.
- Four surviving mutants, within the bars: three of all at the slice (90.0% caught against 85%)
  and one of control at the top (95.0% against 70%) (record "Surviving mutants, sharper benches").
- Estimates: every SRAM path rests on the macros' typical-only timing views, and all power and IR
  figures on an estimated 3 mW a macro. DRC is judged on a sample of windows of each die.
- `make signoff`'s two lanes peaked at 41.6 GB of the machine's 47 GB (the top's sign-off beside
  the top ECO trial's); with less memory, give it fewer sign-off threads (`SIGNOFF_THREADS`).
- The clone's sign-off runs compared no lock, since the specification's locked files lie outside
  a clone; `signoff lock` passes in the working repository at the release commit.

## Targets and results

Figures come from the thirteenth `make signoff`, the release 1.4 run (the eleventh and twelfth,
on commits 1b46f64 and 52bcc4e, gave the same), and the flow's final reports of the same layout.
The records are in `runs/`.

| target | limit | dir_slice | dir_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars | make signoff, thirteenth run |
| die area | goals of 19,000 and 131,000 um2 | 18,926.9 um2 | 130,734.3 um2 | sign-off `goals` |
| clock | 1.0 ns (`clk_cfg` 2.0 ns) | setup +29.3 ps (SS), hold +14.3 ps (FF), every mode | setup +29.9 ps (SS), hold +11.1 ps (FF), every mode at SS, TT and FF; TNS 0 | sign-off `slack` |
| flat timing, both levels | no negative slack | | setup +29.6 ps (SS), hold +11.1 ps (FF) in every functional mode; into the slices +162.4 ps setup and +41.9 ps hold, out of them +33.6 and +60.8 ps | `make flat-timing` |
| `scan_en` as data, flat timing in `scan_shift` | no negative slack | | hold +8.8 ps (FF), setup +5,936.1 ps (SS) from `scan_en`; +8.8 and +694.9 ps over the whole design | `make flat-timing-scan-enable` |
| top's side of slice pin paths | 600 ps (ready outputs excused) | | none over 600 ps; worst 594.1 ps (`u_slice3/birsp_ready`), valid and data outputs under 553 ps, inputs under 528 ps | the top's final report |
| clock insertion delay, mean at SS | 300 ps slice, 600 ps top | 245.2 ps | 564.5 ps | flow's clock report |
| clock-pin slew at TT | 60 ps | 30.5 ps | 26.0 ps | sign-off `clocks` |
| clock latency, skew, port skew (SS) | port skew 50 ps | 245.1 ps, 55.5 ps, 35.2 ps | 567.7 ps (`clk_cfg`; `clk_core` 564.6 ps), 41.4 ps, 23.7 ps | sign-off `clocks` |
| cells at synthesis | estimates of about 26,000 and 16,000 (sign-off's size check allows 78,000 and 48,000) | 29,202 | 39,392 | synthesis |
| SLVT share | at most 28% per level | 7.5% at synthesis, 15.9% routed | 2.3% at synthesis, 14.0% routed | `scripts/slvt_share.py` (`make slvt-final`) |
| slice utilization | 56% at floorplan | 56.0% at floorplan, 62.7% routed | 67.4% routed | floorplan check, sign-off `placement` |
| spare cells | about 2%, every register within 30 um of a spare flop and every logic cell of a spare gate | 680, 1.97%, 14.8 um, 14.9 um | 1,414, 2.22%, 18.2 um, 21.0 um | `make spares-slice`, `make spares-top` |
| channels between slices | at most 10 um | | 0.432 um each | `make check-channels` |
| static IR drop at peak | 0.8% slice, 1.6% top | 0.67% | VDD 1.45%, VDD_DIR 1.20%, VSS 1.46%, fed at the bump sites | sign-off `ir` |
| power at peak | none set by the specification; see Release 1.4 | 109.2 mW on the peak run | 498.7 mW, the slices included | sign-off `power` |
| flow timing against sign-off | 20 worst setup and hold endpoints within 5 ps, the same worst path | within 0.3 ps, the same paths | within 0.6 ps, the same paths | `make timing-correlation` |
| throughput `lookups_per_kcycle` | at least 990 | 1,000 at the slice's ports, also on the peak run | 995 at seed 1 (under 990 at 20 of 32 seeds, least 971) | Workload throughput |
| hit latency `hit_latency_cycles` | at most 10 | | 9 | top bench workload run |
| coverage | 90% lines and branches | 99.3% and 98.3% | 99.4% and 98.7% | sign-off `coverage` |
| mutants caught | 85% of all, 70% of control | 90.0%, 100% | 100%, 95.0% | sign-off `mutants`; Surviving mutants, sharper benches |
| router violations, DRC, LVS | none beyond a stock block's | 0, 0, pass | 0, 0, pass | sign-off `routing`, `drc`, `lvs` |
| hand-off read-back | within 1 ps of sign-off | every mode at SS, TT and FF, largest difference 0.17 ps | every mode at SS, TT and FF, largest difference 0.25 ps | `make check-handoff` |

![Static IR drop of VDD at the top](doc/ir_VDD.png)
![Static IR drop of VDD_DIR, the top's drop at each slice added to the slice's own map](doc/ir_VDD_DIR.png)

The IR maps are drawn by `make pictures-ir` (`scripts/ir_map.py`, `scripts/raster.py`) at commit
e547c2e from the twelfth `make signoff`'s sign-off runs; the thirteenth run drew the same files.
Every SRAM path rests on the macros' typical-only timing views, and
all power and IR figures on the estimated 3 mW a macro, so they are estimates. DRC is judged on a
sample of windows of each die. The throughput figure comes from a workload in which a quarter of
the lookups are MemRdI, which needs no NDR, because the four head response ports together carry
exactly as many NDRs as the slices make; with an NDR for every lookup the same run prints
`lookups_per_kcycle_all_ndr` 979 at seed 1.

## Status

The RTL was frozen at commit 40103de. From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message; commit f513296 changes the top's RTL for
review rows RN-2 and RN-3. Release 1.4 changes no RTL.

Closed:

- The specification, interface, reviews and integration notes in `doc/`, with both plan reviews
  and the protocol model findings in `doc/design_review.rst`; every finding has its test or run.
- Two Murphi models (`make model`): the design passes both, and every review fault reappears with
  its fix switched off.
- RTL of both levels, the reference model and both testbenches; all runs pass.
- Both levels to GDS with no router violation, scan chains stitched, clock trees with the SRAM
  clocks on the register tree, the slice's and the top's LEF and SS, TT and FF Liberty views, the
  UPF, and `make handoff`, which gathers the hand-off package.
- SIGNOFF PASS at both levels with the release bars and the die-area goals, every mode at SS, TT
  and FF, on releases 1.0, 1.1, 1.2, 1.3 and 1.4; flat timing across the hierarchy.
- `make signoff` from a clean clone (thirteen runs; the release 1.4 run in one piece, 2 h 20 min,
  on a machine whose `python3` has NumPy but no plotting package, with the ECO trial lane beside the release lane and six sign-off threads each). It checks every
  program and Python module that its steps need before its first step (`make
  check-prerequisites`), and `check-prerequisites-fails` shows it stopping on a missing module.
- Clock trees with the insertion delay cut to 576.7 ps at the top and 237.7 ps in the slice (SS),
  the clock plan reviewed (rows CR-1 to CR-6), the release layout's latency broken down before the
  change, and the flow's timing correlated with sign-off's (records "Clock insertion delay of the
  release layout", "Top timing, flow against sign-off", "Clock trees, release 1.1").
- The project's own checks, each seen to fail on its bad input: four-state clamp simulation,
  four-state reset check, clamp structure, scan shift through all chains of both levels, floorplan
  and scan targets, SLVT share, flat timing, the scan enable's flat timing, the UPF against the
  routed clamps, slice channels, the bump feed points, the IR map's input, the clock power sum,
  the hand-off constraints' reference registers and the hand-off read-back.
- CI runs coverage at both levels and the mutants of both levels, and the spare report's and the
  timing correlation's failing cases; it passed 10 of 10 on commit cc7cc81, release 1.4, in
  1,338 s with two steps of two threads.
- Both outlines frozen in the flow settings (slice core 152.928 um wide, top core 648.648 by
  198.720 um), held by an outline check that fails on a wrong width.
- The VDD drop at head buffer 2, the thinnest margin of the fourth run (1.53%), is 1.43% with
  wider M5 straps over each head buffer (record "Head buffer supply strap, trial run"; the release
  run gives the same figure).
- The hand-off package (`make handoff`): GDS, LEF, SS, TT and FF Liberty, netlist, sign-off's
  extracted SPEF and plain SDC for each mode and corner at both levels, the UPF, both IR maps and
  a manifest, 36 files. `make check-handoff` times each SDC with the package's files alone; at
  SS, TT and FF every setup and hold slack equals sign-off's within 1 ps.
- A shared-pool option in the head queue model (`make model-queues`), with its figures and cost
  (record "Workload throughput", Shared pool).

- Spare groups at both levels and a metal-only ECO stage, proven on a trial change at each level
  and reviewed (rows ER-1 to ER-14); the flow timed on sign-off's parasitics; `clk_cfg` within
  15 ps of `clk_core` at every corner (review row CR-1).
- Release 1.3: the pooled launch's order and the BI tag's life (review rows RN-2 and RN-3), each
  with a bench test that fails on release 1.2's RTL; the slice's power and IR at the specified
  peak (RN-4); the routed and ECO netlists' SLVT share judged by `make signoff` (RN-5).
- Release 1.4: the top's side of every slice pin path within 600 ps (review row CR-2); the flow's
  timing within 0.6 ps of sign-off's on the 20 worst endpoints (RN-6); the slice ECO trial judged
  at the peak (RN-7); `make signoff` in one piece (RN-8).

Open: the items listed under Release 1.4 above.

On size: the top's own logic is 39,392 cells at synthesis against the requirements' estimate of
16,000. The cause is the plan's register queues and ASAP7's inverted-output scan flops; the
specification gives the corrected planned size (about 39,400, and about 29,200 for a slice), and
sign-off's size check passes at both levels.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: both levels' lock, design, bench, coverage and mutant checks, slice synthesis and layout through global placement with the floorplan and scan check, equivalence of the placed slice with its RTL, and early sign-off of both levels |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make layout` | both levels from netlist to GDS, and the slice's LEF and Liberty views |
| `make checks`, `make check-scan` | the project's own clamp, reset, clamp-structure and scan shift checks |
| `make model`, `make model-queues` | the Murphi protocol models (outside CI; needs `rumur`, see Installing), and the head queue throughput model |
| `make flat-timing`, `make flat-timing-scan-enable`, `make checks-extra` | flat timing of both levels; the same with `scan_en` timed as data in scan shift; the UPF, channel, bump feed, IR map, prerequisite, clock power and hand-off reference checks |
| `make clock-power` | the clock network's power at each level from the last sign-off power reports |
| `make slvt-final`, `make slvt-eco`, `make slvt-fails` | the SLVT share of each level's routed netlist and of each ECO netlist, at most 28%; the check failing on a netlist over it |
| `make pictures-ir`, `make handoff`, `make check-handoff` | the IR maps from the last sign-off runs; the hand-off package in `build/handoff`; its read-back against the sign-off figures |
| `make spares-slice`, `make spares-top`, `make spare-maps` | the spare report of each routed level (share, reach, every spare free); the spare maps of the integration notes |
| `make timing-correlation` | the flow's 20 worst setup and hold endpoints (one corner a session, output ports included) against sign-off's, after a sign-off run of each level |
| `make eco-slice`, `make eco-top`, `make eco-refuses` | the ECO trials on the release layout in `build/eco_slice` and `build/eco_top`, and the stage refusing a patch out of reach |
| `make signoff` | both levels from a clean checkout to GDS, then two lanes side by side: the sign-off command on each level and the project's own checks, and the ECO trials with their sign-off runs |

What the project needs from the machine, and how to install what is missing, is under Installing
below. Everything tool-specific is in `tools/`.
`build/` may be a link to a folder elsewhere. The specification is `doc/spec.rst`, ports and
registers are in `doc/interface.rst`, the reviews in `doc/design_review.rst`, and the hand-off in
`doc/integration.rst`.

## Installing

The project needs the machine's `signoff` command, which is its sign-off, the four tools that
`tools/README.rst` names for synthesis, place and route, simulation and equivalence, OpenROAD,
Yosys, KLayout and Verilator, and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. Every
script of the project runs in `python3`, the first on `PATH`, with its standard library and NumPy
alone; the IR and spare maps are drawn by the project's own `scripts/raster.py`. A fresh machine
has all of these. Only the protocol models need more, Debian's `rumur`:

```sh
apt-get update && apt-get install -y rumur
```

`make signoff` first runs `make check-prerequisites`, which names every program and Python module
that its steps need and cannot find, and stops. CI's steps don't need `rumur`, and `.ci/run`
installs the few that they do need when they are missing.
