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
the release 1.1 layout.

## Release 1.1

**Release 1.1 is commit b7727ab.** The eighth `make signoff`, run with `SIGNOFF_FLAGS=--release`
on a clean clone of that commit, ended with SIGNOFF PASS for `dir_slice` (28 passed) and for
`dir_top` (29 passed, the slice by its views), both with the release bars, `goals` and `record`
passing, and every one of the project's own steps passing: the floorplan, scan, UPF, channel,
bump, IR-map, clock power and prerequisite checks, the hand-off package read back within 1 ps
(36 of 36 figures), flat timing across both levels, and the scan enable's own flat timing (record
"make signoff, eighth run from a clean clone"). `signoff lock` passes.

Release 1.0 was commit 4163f77 (record "make signoff, fifth run from a clean clone").

Since the first release 1.1 candidate (commit d561848, sixth run, whose hand-off read-back and
clock power sum failed), three things changed: the clock power sum accepts negative internal
power; the hand-off constraints take each clock's reference register from sign-off's own timing
session, which closed the 1.29 ps read-back miss (seventh run, commit 2cc02ef, every step
passing); and the top's clock-tree stage repairs the hold of `scan_en`, which a new flat timing
run with its case analysis lifted found 10.2 ps short at one `clk_cfg` clock gate (review row
CR-6, record "Scan enable timing, first run").

Release 1.1 changes only the clock trees and the flow's timing of routed wires: RTL, floorplan,
outlines, pins and testbench are those of release 1.0. Every clock buffer is LVT, the slices are
fed from a trunk of their own, and the top's register tree is balanced against it (specification,
Clock trees; record "Clock trees, release 1.1").

| `clk_core` insertion delay (ps) | release 1.0 | release 1.1 | target |
|---|---|---|---|
| `dir_top` registers, mean at SS, flow's clock report | 791.4 | 576.7 | at most 600 |
| `dir_top` registers, mean at SS / TT / FF, sign-off `clocks` | 809.5 / 580.3 / 447.7 | 577.6 / 437.9 / 357.6 | |
| `dir_slice` registers from its pin, mean at SS, flow's clock report | 348.4 | 237.7 | at most 300 |
| `dir_slice` mean at SS / TT / FF, sign-off `clocks` | 345.7 / 242.9 / 184.4 | 235.5 / 173.6 / 138.7 | |
| four head buffers' clock pins, SS, flow | 803.1 to 816.8 | 592.0 to 597.8 | within 30 ps |

Sign-off figures are from the eighth run, flow figures from the final clock report of the same
layout (records "make signoff, eighth run from a clean clone" and "Clock trees, release 1.1").

Still open, each with its best figure and cause:

- `workload_seeds`: `lookups_per_kcycle` is 995 at seed 1, the run that sign-off takes, but under
  990 at 20 of 32 seeds (least 971, mean 986.1). A head takes a request only while all four of its
  fixed 32-entry slice queues have room, and with each lookup's slice random a slice's backlog
  wanders until it runs out. A shared pool of 128 entries a head would raise the least of 24 seeds
  from 968 to 986 for about 3,800 more flops, and is not in the frozen RTL (record "Workload
  throughput", review row RN-1).
- The top's setup slack in sign-off fell from +31.2 to +13.0 ps. Sign-off's extraction reads the
  580 um slice trunk about 45 ps slower than the flow's own, so the slices launch later than the
  tree builder balanced for, and the paths from slice outputs into the top's registers carry the
  difference. A trunk with shorter repeater spacing at double width was slower in both
  extractions; a clock port nearer the middle of the row would halve the trunk but moves a pin
  (record "Clock trees, release 1.1").
- `clk_cfg`'s registers sit 29.1 ps before `clk_core`'s at FF and 21.7 ps at TT (sign-off
  `clocks`), within 3.9 ps at SS, because the hold buffers of its delay chain scale differently
  from the trees' buffers (review row CR-1). Every path between the two clocks meets setup and
  hold.
- The top's side of `u_slice0/req_ready` takes about 697 ps of its 600 ps budget and closes
  because the slice delivers early (review row CR-2).
- Sign-off's modes hold `scan_en` constant, so sign-off does not time it; the project's own flat
  timing run does (`make flat-timing-scan-enable`, +30.1 ps hold at FF), a step of `make signoff`.
- Four surviving mutants, within the bars: three of all at the slice (90.0% caught against 85%)
  and one of control at the top (95.0% against 70%) (record "Surviving mutants, sharper benches").
- Estimates: every SRAM path rests on the macros' typical-only timing views, and all power and IR
  figures on an estimated 3 mW a macro. DRC is judged on a sample of windows of each die.
- The flow is optimistic against sign-off on paths launched in a slice, by up to 24 ps on the
  release 1.0 layout, because the layout tool's extraction gives long wires less capacitance
  (record "Top timing, flow against sign-off"). The top's routed repair keeps a margin of 25 ps
  for it.

Sign-off's `rtl` check of the slice passes with a note that 354 of its 20,351 compare points rest
on random cycles: 112 macro inputs (`wd_in[57]` to `wd_in[63]`, the SEC-DED check bits, at each of
the 16 SRAMs) and 242 registers of the read pipeline and of `u_lookup.staged_update`. The project's
equivalence steps prove all of them: the synthesized slice and, with `make
equivalence-place-slice`, the placed slice equal the RTL at every output and all 1,184 macro input
pins, and sign-off's `equiv` carries the first proof to the routed netlist. The checker pairs no
registers, so the 242 registers are covered through the outputs and macro pins that they feed
(record "Equivalence of the slice's open compare points").

## Targets and results

Figures come from the eighth `make signoff`, the release 1.1 run (commit b7727ab: RTL 40103de), and
the flow's clock reports of the same layout. The records are in `runs/`.

| target | limit | dir_slice | dir_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars; every project step passed | make signoff, eighth run |
| die area | goals of 19,000 and 131,000 um2 | 18,926.9 um2 | 130,734.3 um2 | sign-off `goals` |
| clock | 1.0 ns (`clk_cfg` 2.0 ns) | setup +27.3 ps (SS), hold +9.7 ps (FF), every mode | setup +13.0 ps (SS), hold +11.6 ps (FF), every mode at SS, TT and FF; TNS 0 | sign-off `slack` |
| flat timing, both levels | no negative slack | | setup +15.8 ps (SS), hold +10.6 ps (FF) in every functional mode; +144.8 ps into and +28.4 ps out of the slices | make signoff, eighth run |
| `scan_en` as data, flat timing in `scan_shift` | no negative slack | | hold +30.1 ps (FF), setup +5,897.2 ps (SS) from `scan_en`; +10.6 and +833.4 ps over the whole design | `make flat-timing-scan-enable`, eighth run |
| clock insertion delay, mean at SS | 300 ps slice, 600 ps top | 237.7 ps | 576.7 ps | flow's clock report of the eighth run's layout |
| clock-pin slew at TT | 60 ps | 30.5 ps | 30.3 ps | sign-off `clocks` |
| clock latency, skew, port skew (SS) | port skew 50 ps | 235.5 ps, 60.6 ps, 32.0 ps | 577.6 ps, 49.9 ps, 29.4 ps | sign-off `clocks` |
| cells at synthesis | estimates of about 26,000 and 16,000 (sign-off's size check allows 78,000 and 48,000) | 29,202 | 39,353 | synthesis of the frozen RTL |
| SLVT share | at most 28% per level | 7.5% at synthesis, 21.2% routed | 2.4% at synthesis, 13.6% routed | `scripts/slvt_share.py`, flow reports |
| slice utilization | 56% at floorplan | 56.0% at floorplan, 61.6% routed | 67.2% routed | floorplan check, sign-off `placement` |
| channels between slices | at most 10 um | | 0.432 um each | `make check-channels` |
| static IR drop at peak | 0.8% slice, 1.6% top | 0.51% | VDD 1.43%, VDD_DIR 1.17%, VSS 1.37%, fed at the bump sites | sign-off `ir` |
| power at peak | no higher than release 1.0 (107.0, 488.7 mW) | 106.4 mW, of it 4.36 mW clock network (release 1.0 4.88 mW) | 486.0 mW, the slices included; clock network of the top's own cells 8.09 mW (release 1.0 7.59 mW) | sign-off `power`, `make clock-power` |
| throughput `lookups_per_kcycle` | at least 990 | 1,000 at the slice's ports | 995 at seed 1 (under 990 at 20 of 32 seeds, least 971) | Workload throughput |
| hit latency `hit_latency_cycles` | at most 10 | | 9 | top bench workload run |
| coverage | 90% lines and branches | 99.3% and 98.3% | 99.2% and 98.5% | sign-off `coverage` |
| mutants caught | 85% of all, 70% of control | 90.0%, 100% | 100%, 95.0% | sign-off `mutants`; Surviving mutants, sharper benches |
| router violations, DRC, LVS | none beyond a stock block's | 0, 0, pass | 0, 0, pass | sign-off `routing`, `drc`, `lvs` |
| hand-off read-back | within 1 ps of sign-off | every mode at SS, TT and FF, largest difference 0.56 ps | every mode at SS, TT and FF, largest difference 0.90 ps | `make check-handoff`, eighth run |

![Static IR drop of VDD at the top](doc/ir_VDD.png)
![Static IR drop of VDD_DIR, the top's drop at each slice added to the slice's own map](doc/ir_VDD_DIR.png)

The IR maps are drawn by `make pictures-ir` (`scripts/ir_map.py`) from the eighth `make signoff`.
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
  and FF, on release 1.0 and on the release 1.1 layout; flat timing across the hierarchy.
- `make signoff` from a clean clone, every step in one run (eight runs; the release 1.1 run in
  95 minutes with twelve sign-off threads). It checks every program and Python module that its steps need before its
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
- CI runs coverage at both levels and the mutants of both levels; it passed 10 of 10 on commit
  b7727ab, the release 1.1 commit, in 1,041 s with two steps of two threads, and in 637 s on
  f04b2dd, which adds only records and this file's figures to it.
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

Open: the items listed under Release 1.1 above.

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
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command on each level and the project's own checks |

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
