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
the release run (commit 4163f77).

## Release 1.0

**Release 1.0 is commit 4163f77, signed off at both levels with the release bars.** The fifth
`make signoff`, run with `SIGNOFF_FLAGS=--release` on a clean clone of that commit, ended with
SIGNOFF PASS for `dir_slice` (28 passed) and for `dir_top` (29 passed, the slice by its views).
`goals` passed at both levels (die areas, and at the top throughput and hit latency at seed 1),
`record` passed against `runs/signoff.csv`, and every project check passed (record "make signoff,
fifth run from a clean clone"). `lock` is not applicable in a clean clone, which has no
specification folder beside it; `signoff lock` in the working checkout passes. The commits after
4163f77 change only records, pictures and documents. The RTL is frozen at commit 40103de, the outlines at the
fourth run's numbers.

A first release run, on commit b52fd24, passed both sign-off runs but failed the project's
hand-off read-back: the top's FF setup read back 1.6 ps under sign-off's, because the package's
SDC hung the port budgets on another register. Commit 4163f77 writes the functional modes' files in
the timer that sign-off uses; the record gives the cause and the figures before and after.

The release bars found nothing open in sign-off: `workload_seeds`, the one row of
`signoff/pending`, is the project's own and names no sign-off check.

Still open in release 1.0, each with its best figure and cause:

- `workload_seeds`: `lookups_per_kcycle` is 995 at seed 1, the run that sign-off takes, but under
  990 at 20 of 32 seeds (least 971, mean 986.1). A head takes a request only while all four of its
  fixed 32-entry slice queues have room, and with each lookup's slice random a slice's backlog
  wanders until it runs out. A shared pool of 128 entries a head would raise the least of 24 seeds
  from 968 to 986 for about 3,800 more flops, and is not in the frozen RTL (record "Workload
  throughput", review row RN-1).
- Four surviving mutants, within the bars: three of all at the slice (90.0% caught against 85%)
  and one of control at the top (95.0% against 70%). None changes a port in any run, but sign-off's
  proof of that did not end in its time (record "Surviving mutants, sharper benches").
- Estimates: every SRAM path rests on the macros' typical-only timing views, and all power and IR
  figures on an estimated 3 mW a macro. DRC is judged on a sample of windows of each die (42 of 208
  at the slice, 278 of 1,386 at the top).
- The flat timing session gives the top's own worst setup at SS as +16.1 ps, where sign-off gives
  +31.2 ps for the same layout. Both are positive; the cause of the difference was not looked into.

## Targets and results

Figures come from the fifth `make signoff`, the release run (commit 4163f77: RTL 40103de, head
buffer straps a914a63). The slice's figures equal those of the fourth run value for value. The
top's moved with the wider head buffer straps; the fourth run's are in its record. The records are
in `runs/`.

| target | limit | dir_slice | dir_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars | make signoff, fifth run |
| die area | goals of 19,000 and 131,000 um2 | 18,926.9 um2 | 130,734.3 um2 | sign-off `goals` |
| clock | 1.0 ns (`clk_cfg` 2.0 ns) | setup +18.8 ps (SS), hold +10.2 ps (FF), every mode | setup +31.2 ps (SS), hold +10.2 ps (FF), every mode at SS, TT and FF; TNS 0 | sign-off `slack` |
| flat timing, both levels | no negative slack | | setup +16.1 ps (SS), hold +10.3 ps (FF) in every functional mode; +134.1 ps into and +43.1 ps out of the slices | make signoff, fifth run |
| clock-pin slew at TT | 60 ps | 30.1 ps | 24.2 ps | sign-off `clocks` |
| clock latency, skew, port skew (SS) | port skew 50 ps | 345.7 ps, 100.9 ps, 25.3 ps | 809.5 ps, 53.9 ps, 36.1 ps | sign-off `clocks` |
| cells at synthesis | estimates of about 26,000 and 16,000 (sign-off's size check allows 78,000 and 48,000) | 29,202 | 39,353 | synthesis of the frozen RTL |
| SLVT share | at most 28% per level | 7.5% at synthesis, 18.0% routed | 2.4% at synthesis, 13.0% routed | `scripts/slvt_share.py`, flow reports |
| slice utilization | 56% at floorplan | 56.0% at floorplan, 62.2% routed | 67.3% routed | floorplan check, sign-off `placement` |
| channels between slices | at most 10 um | | 0.432 um each | `make check-channels` |
| static IR drop at peak | 0.8% slice, 1.6% top | 0.48% | VDD 1.43%, VDD_DIR 1.18%, VSS 1.38%, fed at the bump sites | sign-off `ir` |
| power at peak | | 107.0 mW | 488.7 mW, the slices included | sign-off `power` |
| throughput `lookups_per_kcycle` | at least 990 | 1,000 at the slice's ports | 995 at seed 1 (under 990 at 20 of 32 seeds, least 971) | Workload throughput |
| hit latency `hit_latency_cycles` | at most 10 | | 9 | top bench workload run |
| coverage | 90% lines and branches | 99.3% and 98.3% | 99.2% and 98.5% | sign-off `coverage` |
| mutants caught | 85% of all, 70% of control | 90.0%, 100% | 100%, 95.0% | sign-off `mutants`; Surviving mutants, sharper benches |
| router violations, DRC, LVS | none beyond a stock block's | 0, 0, pass | 0, 0, pass | sign-off `routing`, `drc`, `lvs` |
| hand-off read-back | within 1 ps of sign-off | every mode at SS, TT and FF, largest difference 0.54 ps | every mode at SS, TT and FF, largest difference 0.19 ps | `make check-handoff`, fifth run |

![Static IR drop of VDD at the top](doc/ir_VDD.png)
![Static IR drop of VDD_DIR, the top's drop at each slice added to the slice's own map](doc/ir_VDD_DIR.png)

The IR maps are drawn by `make pictures-ir` (`scripts/ir_map.py`) from the fifth `make signoff`.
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
  and FF; flat timing across the hierarchy.
- `make signoff` from a clean clone, every step in one run (five runs; the release run in 120
  minutes).
- The project's own checks, each seen to fail on its bad input: four-state clamp simulation,
  four-state reset check, clamp structure, scan shift through all chains of both levels, floorplan
  and scan targets, SLVT share, flat timing, the UPF against the routed clamps, slice channels,
  the bump feed points, the IR map's input and the hand-off read-back.
- CI runs coverage at both levels and the mutants of both levels; it passed 10 of 10 on the trees
  of commits 4163f77 and f4e833d, in about 1,270 s each with two steps of two threads.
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

Open: the items listed under Release 1.0 above.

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
| `make flat-timing`, `make checks-extra` | flat timing of both levels; the UPF, channel, bump feed and IR map checks |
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
