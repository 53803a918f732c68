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
the release 1.2 layout.

## Release 1.2

**Release 1.2 is commit 48de212.** The ninth `make signoff`, run with `SIGNOFF_FLAGS=--release` on a
clean clone of commit 453adac, gave SIGNOFF PASS for `dir_slice` (28 passed) and for `dir_top` (29
passed, the slice by its views), both with the release bars, `goals` and `record` passing. The
top's power row of the record (commit 5a68b31) was copied into the clone before the top's sign-off
began. Every project step passed but the two flat timing steps, which stopped on the slices' spare
flops and on unread input ports that the new SPEF leaves out; commit 48de212 fixes both scripts,
and on the same build both steps then passed (flat setup +29.8 ps, hold +11.9 ps; `scan_en` hold
+34.7 ps at FF). The layout is the same: the fix changes no stage's result. The hand-off package
read back within 1 ps, the spare reports, the timing correlation and the ECO trials passed, and the
slice trial's sign-off passed every check of its four groups; so did the top trial's (setup +30.9 ps, hold +11.9 ps) (record "make
signoff, ninth run from a clean clone"). `make signoff` has not yet run in one piece on commit
48de212.

Release 1.2 is the tapeout base. RTL, outlines, die areas, floorplan regions, port sides and the
testbench are those of release 1.1. It adds three things:

- Spare groups at both levels, about 2% of each level's logic cells, every register within 30 um
  of a spare flop and every logic cell within 30 um of a spare gate (specification, Spare cells;
  record "Spare cells, first layout").
- A metal-only ECO stage that maps a changed RTL onto the spares and reroutes only the nets it
  touches, proven on a trial change at each level and judged by sign-off with a `[frozen]` table
  (integration notes, Metal-only ECO; record "ECO trials, release 1.2").
- Timing on sign-off's own parasitics: the routed repair, the final reports and the slices'
  timing views use OpenROAD's extraction with the kit's rules, which gives sign-off's SPEF line for
  line, in place of the router's extraction and its fixed 25 ps margin (specification, Timing
  closure; record "Flow timing on sign-off's parasitics").

| figure | release 1.1 | release 1.2 | target |
|---|---|---|---|
| setup at SS, every mode, sign-off: top / slice | +13.0 / +27.3 ps | +30.6 / +28.6 ps | at least +25 ps |
| hold at FF, sign-off: top / slice | +11.6 / +9.7 ps | +11.9 / +12.5 ps | positive |
| `clk_core` top registers, mean at SS / TT / FF, sign-off `clocks` | 577.6 / 437.9 / 357.6 ps | 520.6 / 397.7 / 328.2 ps | flow's mean at SS at most 600 ps (520.5) |
| `clk_cfg` against `clk_core` at SS / TT / FF | -3.9 / -21.7 / -29.1 ps | +14.2 / +4.0 / -5.4 ps | within 15 ps |
| slice registers from its pin at SS / TT / FF, sign-off | 235.5 / 173.6 / 138.7 ps | 248.4 / 182.8 / 146.1 ps | flow's mean at SS at most 300 ps (248.4) |
| head buffers' eight clock pins at SS, flow | 592.0 to 597.8 ps | 535.4 to 549.3 ps | within 30 ps |
| spares: share of logic cells, register to flop, logic cell to gate | none | slice 2.02%, 13.5 um, 13.0 um; top 2.29%, 19.7 um, 20.0 um | about 2%, 30 um |
| peak power, sign-off: top / slice | 486.0 / 106.4 mW | 487.6 / 106.6 mW | no higher than release 1.1 plus the spares' leakage (0.1 uW at TT) |
| static IR drop: VDD, VDD_DIR, VSS / slice | 1.43, 1.17, 1.37% / 0.51% | 1.44, 1.17, 1.38% / 0.53% | 1.6% / 0.8% |
| cells, cell area: top / slice | 65,791, 9,574.0 um2 / 34,649, 5,436.7 um2 | 65,577, 9,610.1 um2 / 35,705, 5,569.7 um2 | |
| utilization, routed: top / slice | 67.2% / 61.6% | 67.2% / 62.4% (56.0% at floorplan) | slice 56% at floorplan |
| SLVT share, routed: top / slice | 7.9% / 21.2% | 13.5% / 20.1% | at most 28% |
| flow against sign-off, 20 worst setup (SS) and hold (FF) endpoints | up to 15.5 ps optimistic, other worst path | within 3.1 ps, same worst paths | within 5 ps, same worst path |
| ECO trials, sign-off groups logic, timing, layout, decks | none | slice: 1 spare, every check passes; top: 25 spares, every check passes, setup +30.9 ps | every check passes |

Sign-off figures are from the ninth run, flow figures from the final reports of the same layout
(record "make signoff, ninth run from a clean clone").

Release 1.1 was commit b7727ab (record "make signoff, eighth run from a clean clone"), and release
1.0 commit 4163f77 (record "make signoff, fifth run from a clean clone").

Still open, each with its best figure and cause:

- Peak power is 1.6 mW over release 1.1 at the top (487.6 against 486.0 mW, of it 1.0 mW from
  the four slices) and 0.24 mW over in each slice (106.6 against 106.4 mW); the spares themselves
  leak 0.1 uW at TT. The top's repair after global routing added about 1,200 hold buffers where
  release 1.1's added 167, and the slice has about 300 more cells besides its spares; the cause
  was not traced, since the slices' views, the spares and `clk_cfg`'s chain changed at once. A
  power recovery pass on the routed slice (`repair_timing -recover_power`) gave nothing back and
  was dropped.
- Eight paths through slice pins keep the top's side over its 600 ps budget, by 2 to 31 ps, all
  ready outputs and one response bit (review row CR-2). Each slice's ready reaches all four heads,
  up to 470 um away.
- `workload_seeds`: `lookups_per_kcycle` is 995 at seed 1, the run that sign-off takes, but under
  990 at 20 of 32 seeds (least 971, mean 986.1). The fixed 32-entry slice queues of each head let
  a slice's backlog wander until it runs out; a shared pool of 128 entries a head would raise the
  least of 24 seeds from 968 to 986 for about 3,800 more flops, and is not in the frozen RTL
  (record "Workload throughput", review row RN-1).
- Sign-off's modes hold `scan_en` constant, so sign-off does not time it; the project's own flat
  timing run does (`make flat-timing-scan-enable`), a step of `make signoff`.
- The ECO stage's open review rows: no trial crosses the slice row, the hold delay spares are not
  used by the stage, the clamp, UPF and scan checks do not run on an ECO netlist, a slice ECO writes
  no views for the top, a port edit can leave loads undriven (rows ER-4 to ER-8, ER-10, ER-12,
  ER-13).
- Four surviving mutants, within the bars: three of all at the slice (90.0% caught against 85%)
  and one of control at the top (95.0% against 70%) (record "Surviving mutants, sharper benches").
- Estimates: every SRAM path rests on the macros' typical-only timing views, and all power and IR
  figures on an estimated 3 mW a macro. DRC is judged on a sample of windows of each die.

## Targets and results

Figures come from the ninth `make signoff`, the release 1.2 run (commit 453adac, with the flat timing steps rerun on its build at 48de212: RTL 40103de),
and the flow's final reports of the same layout. The records are in `runs/`.

| target | limit | dir_slice | dir_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars | make signoff, ninth run |
| die area | goals of 19,000 and 131,000 um2 | 18,926.9 um2 | 130,734.3 um2 | sign-off `goals` |
| clock | 1.0 ns (`clk_cfg` 2.0 ns) | setup +28.6 ps (SS), hold +12.5 ps (FF), every mode | setup +30.6 ps (SS), hold +11.9 ps (FF), every mode at SS, TT and FF; TNS 0 | sign-off `slack` |
| flat timing, both levels | no negative slack | | setup +29.8 ps (SS), hold +11.9 ps (FF) in every functional mode; +200.8 ps into and +33.5 ps out of the slices | `make flat-timing` on the ninth run's build |
| `scan_en` as data, flat timing in `scan_shift` | no negative slack | | hold +34.7 ps (FF), setup +6,009.2 ps (SS) from `scan_en`; +11.9 and +883.1 ps over the whole design | `make flat-timing-scan-enable` on the ninth run's build |
| clock insertion delay, mean at SS | 300 ps slice, 600 ps top | 248.4 ps | 520.5 ps | flow's clock report of the ninth run's layout |
| clock-pin slew at TT | 60 ps | 31.2 ps | 24.9 ps | sign-off `clocks` |
| clock latency, skew, port skew (SS) | port skew 50 ps | 248.4 ps, 48.5 ps, 28.3 ps | 534.7 ps (`clk_cfg`; `clk_core` 520.6 ps), 32.5 ps, 18.0 ps | sign-off `clocks` |
| cells at synthesis | estimates of about 26,000 and 16,000 (sign-off's size check allows 78,000 and 48,000) | 29,202 | 39,353 | synthesis of the frozen RTL |
| SLVT share | at most 28% per level | 7.5% at synthesis, 20.1% routed | 2.4% at synthesis, 13.5% routed | `scripts/slvt_share.py`, flow reports |
| slice utilization | 56% at floorplan | 56.0% at floorplan, 62.4% routed | 67.2% routed | floorplan check, sign-off `placement` |
| spare cells | about 2%, every register within 30 um of a spare flop and every logic cell of a spare gate | 680, 2.02%, 13.5 um, 13.0 um | 1,414, 2.29%, 19.7 um, 20.0 um | `make spares-slice`, `make spares-top` |
| channels between slices | at most 10 um | | 0.432 um each | `make check-channels` |
| static IR drop at peak | 0.8% slice, 1.6% top | 0.53% | VDD 1.44%, VDD_DIR 1.17%, VSS 1.38%, fed at the bump sites | sign-off `ir` |
| power at peak | no higher than release 1.1 (106.4, 486.0 mW) plus the spares' leakage | 106.6 mW, missed by 0.24 mW | 487.6 mW, the slices included, missed by 1.6 mW | sign-off `power` |
| flow timing against sign-off | 20 worst setup and hold endpoints within 5 ps, the same worst path | within 3.1 ps, the same paths | within 1.1 ps, the same paths | `make timing-correlation` |
| throughput `lookups_per_kcycle` | at least 990 | 1,000 at the slice's ports | 995 at seed 1 (under 990 at 20 of 32 seeds, least 971) | Workload throughput |
| hit latency `hit_latency_cycles` | at most 10 | | 9 | top bench workload run |
| coverage | 90% lines and branches | 99.3% and 98.3% | 99.2% and 98.5% | sign-off `coverage` |
| mutants caught | 85% of all, 70% of control | 90.0%, 100% | 100%, 95.0% | sign-off `mutants`; Surviving mutants, sharper benches |
| router violations, DRC, LVS | none beyond a stock block's | 0, 0, pass | 0, 0, pass | sign-off `routing`, `drc`, `lvs` |
| hand-off read-back | within 1 ps of sign-off | every mode at SS, TT and FF, largest difference 0.16 ps | every mode at SS, TT and FF, largest difference 0.83 ps | `make check-handoff`, ninth run |

![Static IR drop of VDD at the top](doc/ir_VDD.png)
![Static IR drop of VDD_DIR, the top's drop at each slice added to the slice's own map](doc/ir_VDD_DIR.png)

The IR maps are drawn by `make pictures-ir` (`scripts/ir_map.py`) from the ninth `make signoff`.
Every SRAM path rests on the macros' typical-only timing views, and
all power and IR figures on the estimated 3 mW a macro, so they are estimates. DRC is judged on a
sample of windows of each die. The throughput figure comes from a workload in which a quarter of
the lookups are MemRdI, which needs no NDR, because the four head response ports together carry
exactly as many NDRs as the slices make; with an NDR for every lookup the same run prints
`lookups_per_kcycle_all_ndr` 979 at seed 1.

## Status

The RTL is frozen at commit 40103de. From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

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
  and FF, on releases 1.0, 1.1 and 1.2; flat timing across the hierarchy.
- `make signoff` from a clean clone, every step in one run (nine runs; the release 1.2 run, with
  the ECO trials and their sign-off runs, in 200 minutes with fourteen sign-off threads). It checks every program and Python module that its steps need before its
  first step (`make check-prerequisites`), and `check-prerequisites-fails` shows it stopping on a
  missing module.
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
  timing correlation's failing cases; it passed 10 of 10 on commit 453adac, the commit of the
  release 1.2 run, in 1,253 s, and on 78e50d7, which holds the release's code, in 1,094 s, each
  with two steps of two threads.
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
  and reviewed (rows ER-1 to ER-14); the flow timed on sign-off's parasitics, within 3.1 ps of
  sign-off on both levels' worst endpoints; `clk_cfg` within 15 ps of `clk_core` at every corner
  (review row CR-1).

Open: the items listed under Release 1.2 above.

On size: the top's own logic is 39,353 cells at synthesis against the requirements' estimate of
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
| `make pictures-ir`, `make handoff`, `make check-handoff` | the IR maps from the last sign-off runs; the hand-off package in `build/handoff`; its read-back against the sign-off figures |
| `make spares-slice`, `make spares-top`, `make spare-maps` | the spare report of each routed level (share, reach, every spare free); the spare maps of the integration notes |
| `make timing-correlation` | the flow's 20 worst setup and hold endpoints against sign-off's, after a sign-off run of each level |
| `make eco-slice`, `make eco-top`, `make eco-refuses` | the ECO trials on the release layout in `build/eco_slice` and `build/eco_top`, and the stage refusing a patch out of reach |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command on each level, the project's own checks, and the ECO trials with their sign-off runs |

What the project needs from the machine, and how to install what is missing, is under Installing
below. Everything tool-specific is in `tools/`.
`build/` may be a link to a folder elsewhere. The specification is `doc/spec.rst`, ports and
registers are in `doc/interface.rst`, the reviews in `doc/design_review.rst`, and the hand-off in
`doc/integration.rst`.

## Installing

The project needs the machine's `signoff` command, which is its sign-off, the four tools that
`tools/README.rst` names for synthesis, place and route, simulation and equivalence, OpenROAD,
Yosys, KLayout and Verilator, and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. A fresh
machine has all of these, but its `python3`, the first on `PATH`, which runs every script of the
project, lacks `matplotlib` for the IR maps, and Debian's `rumur` for the protocol models is not
installed:

```sh
python3 -m pip install matplotlib
apt-get update && apt-get install -y rumur
```

`make signoff` first runs `make check-prerequisites`, which names every program and Python module
that its steps need and cannot find, and stops. CI's steps need neither package, and `.ci/run`
installs the few that they do need when they are missing.
