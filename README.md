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
the top flow of commit 7e36fa6.

**Both levels were signed off at commit ba643d5.** The fourth `make signoff`, run on a clean clone
of that commit, ended in one piece: SIGNOFF PASS for `dir_slice` and for `dir_top` (the slice by its
views), and every project check passed. The RTL is frozen at commit 40103de. Since that run the
outlines are frozen as numbers, the head buffers' supply straps are wider (commit a914a63), and the
hand-off package stands alone. The top with the wider straps has passed `power`, `ir` and `drc` in a
trial, but no whole `make signoff` has run on it yet, and release 1.0 is not declared.

## Targets and results

Figures come from the fourth `make signoff` (commit ba643d5: RTL 40103de, slice flow d90fe1a, top
flow 7e36fa6). They equal those of the third run (commit 5109cbe) value for value, and apart from
the bench's mutant figures those of the second run and of the slice's fifth and the top's fourth
whole runs. The records are in `runs/`.

| target | limit | dir_slice | dir_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | make signoff, fourth run |
| clock | 1.0 ns (`clk_cfg` 2.0 ns) | setup +18.8 ps (SS), hold +10.2 ps (FF), every mode | setup +18.0 ps (SS), hold +10.9 ps (FF), every mode at SS, TT and FF; TNS 0 | sign-off `slack` |
| flat timing, both levels | no negative slack | | setup +17.1 ps (SS), hold +10.3 ps (FF) in every functional mode; +114.1 ps into and +27.2 ps out of the slices | make signoff, fourth run |
| clock-pin slew at TT | 60 ps | 30.1 ps | 29.1 ps | sign-off `clocks` |
| clock latency, skew, port skew (SS) | port skew 50 ps | 345.7 ps, 100.9 ps, 25.3 ps | 835.7 ps, 44.4 ps, 27.6 ps | sign-off `clocks` |
| cells at synthesis | estimates of about 26,000 and 16,000 (sign-off's size check allows 78,000 and 48,000) | 29,202 | 39,353 | synthesis of the frozen RTL |
| SLVT share | at most 28% per level | 7.5% at synthesis, 18.0% routed | 2.4% at synthesis, 13.0% routed | `scripts/slvt_share.py`, flow reports |
| slice utilization | 56% at floorplan | 56.0% at floorplan, 62.2% routed | 67.5% routed | floorplan check, sign-off `placement` |
| channels between slices | at most 10 um | | 0.432 um each | `make check-channels` |
| static IR drop at peak | 0.8% slice, 1.6% top | 0.48% | VDD 1.53%, VDD_DIR 1.18%, VSS 1.41%, fed at the bump sites | sign-off `ir` |
| power at peak | | 107.0 mW | 489.3 mW, the slices included | sign-off `power` |
| throughput `lookups_per_kcycle` | at least 990 | 1,000 at the slice's ports | 995 at seed 1 (under 990 at 20 of 32 seeds, least 971) | Workload throughput |
| hit latency `hit_latency_cycles` | at most 10 | | 9 | top bench workload run |
| coverage | 90% lines and branches | 99.3% and 98.3% | 99.2% and 98.5% | sign-off `coverage` |
| mutants caught | 85% of all, 70% of control | 90.0%, 100% | 100%, 95.0% | sign-off `mutants`; Surviving mutants, sharper benches |
| router violations, DRC, LVS | none beyond a stock block's | 0, 0, pass | 0, 0, pass | sign-off `routing`, `drc`, `lvs` |

![Static IR drop of VDD at the top](doc/ir_VDD.png)
![Static IR drop of VDD_DIR, the top's drop at each slice added to the slice's own map](doc/ir_VDD_DIR.png)

The IR maps are drawn by `make pictures-ir` (`scripts/ir_map.py`) from the fourth `make signoff`.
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
- SIGNOFF PASS at both levels, every mode at SS, TT and FF; flat timing across the hierarchy.
- `make signoff` from a clean clone, every step in one run (the second run, in 94 minutes, the
  third, with the sharper benches, in 119, and the fourth in 106).
- The project's own checks, each seen to fail on its bad input: four-state clamp simulation,
  four-state reset check, clamp structure, scan shift through all chains of both levels, floorplan
  and scan targets, SLVT share, flat timing, the UPF against the routed clamps, slice channels,
  the bump feed points and the IR map's input.
- CI runs coverage at both levels and the mutants of both levels; it passed 10 of 10 on commit
  ba643d5, in 701 s on a clean clone with an empty home folder.
- Both outlines frozen in the flow settings (slice core 152.928 um wide, top core 648.648 by
  198.720 um). The frozen slice flow reproduced the fourth run's routed slice byte for byte, and
  an outline check holds each die to the numbers and fails on a wrong width.
- The hand-off package (`make handoff`): GDS, LEF, SS, TT and FF Liberty, netlist, sign-off's
  extracted SPEF and plain SDC for each mode and corner at both levels, the UPF, both IR maps and
  a manifest. `make check-handoff` times each SDC with the package's files alone; at SS and FF
  every setup and hold slack equals sign-off's within 1 ps (largest difference 0.58 ps).
- A shared-pool option in the head queue model (`make model-queues`): 128 entries shared by a
  head's four slice queues would raise the least seed from 968 to 986 and leave 3 of 24 seeds under
  990, for about 3,800 more flops at the top. It is not in the frozen RTL (record "Workload
  throughput", Shared pool).

Open:

- `workload_seeds` (in `signoff/pending`): the throughput figure passes at seed 1, which sign-off
  runs, and misses 990 at 20 of 32 seeds (least 971, mean 986.1). With each request's slice picked
  at random, a slice's backlog wanders until it runs out. Three attempts did not close it, and a
  model of the head queues needs about four times the specified 32 entries a queue (record
  "Workload throughput", review row RN-1).
- Four mutants survive the sharpened benches: three of all at the slice and one of control at the
  top. Each changes no port in any run and, by the reading of the RTL in the record "Surviving
  mutants, sharper benches", in no reachable state, but the sign-off command's proof of that did
  not end in its time, so they stay counted as survivors.
- The top's own logic is 39,353 cells at synthesis against the requirements' estimate of 16,000.
  The cause is the plan's register queues and ASAP7's inverted-output scan flops, and the
  specification gives the corrected planned size (about 39,400, and about 29,200 for a slice).
  Sign-off's size check passes at both levels.
- The VDD drop at head buffer 2 was 1.53% in the fourth run, 0.07 points under the limit. Wider
  M5 straps over each head buffer took it to 1.43% in a trial (record "Head buffer supply strap,
  trial run"); that layout still needs its whole sign-off.
- The whole `make signoff` with the die-area goals and the release bars (`SIGNOFF_FLAGS="--record
  --release"`) has not run on the current commit, so release 1.0 is open. The slice alone passed
  with the release bars and its goal (SIGNOFF PASS, 29 passed, die 18,926.9 um2 against 19,000;
  record "Slice sign-off with the release bars"). The top's goal (130,734.3 um2 against 131,000)
  is held so far only by the outline check.
- The hand-off read-back holds SS and FF to 1 ps. At TT the top's setup reads 2.0 ps under
  sign-off's, because the reference register of its port budgets ties with sign-off's pick; TT is
  listed, not judged (`doc/integration.rst`, Read-back check).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: both levels' lock, design, bench, coverage and mutant checks, slice synthesis and layout through global placement with the floorplan and scan check, equivalence of the placed slice with its RTL, and early sign-off of both levels |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make layout` | both levels from netlist to GDS, and the slice's LEF and Liberty views |
| `make checks`, `make check-scan` | the project's own clamp, reset, clamp-structure and scan shift checks |
| `make model`, `make model-queues` | the Murphi protocol models (outside CI; needs Debian's `rumur`), and the head queue throughput model |
| `make flat-timing`, `make checks-extra` | flat timing of both levels; the UPF, channel, bump feed and IR map checks |
| `make pictures-ir`, `make handoff`, `make check-handoff` | the IR maps from the last sign-off runs; the hand-off package in `build/handoff`; its read-back against the sign-off figures |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command on each level and the project's own checks |

The IR maps need Python's `matplotlib` (`pip install matplotlib`). The project needs the machine's
`signoff` command, which is its sign-off, and the four tools that
`tools/README.rst` names for synthesis, place and route, simulation and equivalence, with
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. Everything tool-specific is in `tools/`.
`build/` may be a link to a folder elsewhere. The specification is `doc/spec.rst`, ports and
registers are in `doc/interface.rst`, the reviews in `doc/design_review.rst`, and the hand-off in
`doc/integration.rst`.
