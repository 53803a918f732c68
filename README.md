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
the top flow of commit 2ae1615.

**Neither level is signed off.** `dir_slice`'s fourth whole sign-off run, on the current slice
flow, passed every check and failed only on a pending row that nothing failed under any more; the
row is removed, and the run has not been repeated to print SIGNOFF PASS.
`dir_top`'s last whole run passed timing in every mode, routing, LVS, power, coverage and mutants,
and missed IR drop by up to 0.04 percentage points, DRC on the M7 strap width, and four checks
that ran past the time-out. See "Status". The RTL is frozen at commit 40103de.

## Targets and results

Slice figures come from the slice's third whole sign-off run (slice flow of commit 47a0a84) unless
the row says otherwise. Top figures come from the top's third whole sign-off run (RTL 40103de,
top flow of commit 2ae1615, that slice by its views). Flat timing comes from `make flat-timing`
on the same two layouts. The records are in `runs/`.

| target | limit | dir_slice | dir_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | FAIL: `clocks` only | FAIL: `drc`, `levels`; `clocks`, `sdc`, `constrained`, `exceptions` not judged (time-out); `ir` open | Slice sign-off, third run; Top sign-off, third run |
| clock | 1.0 ns (`clk_cfg` 2.0 ns) | setup +11.3 ps, hold +10.0 ps | setup +25.0 ps (SS), hold +11.5 ps (FF), every mode at SS, TT and FF | sign-off `slack` |
| flat timing, both levels | no negative slack | | setup +16.4 ps (SS), hold +10.0 ps (FF) in every functional mode; across the slice boundary +59.0 ps out of and +143.2 ps into the slices | Flat timing across the hierarchy, first run |
| clock-pin slew at TT | 60 ps | 62.0 ps on 2 of 6,336 pins (fail); 37.6 ps worst with the current flow, `clocks` 15 of 15 in a partial run | not judged (time-out) | sign-off `clocks`; Slice clock slew at the typical corner |
| clock latency, skew (SS) | skew at port registers 50 ps | 298 ps, 51 ps, port skew 14 ps | flat: `clk_core` 570 to 792 ps | sign-off `clocks`; flat timing |
| cells at synthesis | about 26,000 and 16,000 (ceilings 52,000 and 32,000) | 29,202 | 39,353 | synthesis of the frozen RTL |
| SLVT share | at most 28% per level | 7.5% at synthesis, 17.1% routed | 2.4% at synthesis, 13.5% routed | `scripts/slvt_share.py`, flow reports |
| slice utilization | 56% at floorplan | 56.0% at floorplan, 61.9% routed | | floorplan check, sign-off `placement` |
| channels between slices | at most 10 um | | 0.432 um each | `make check-channels` |
| static IR drop at peak | 0.8% slice, 1.6% top | VDD 0.63%, VSS 0.59% at its M6 pins | VDD 1.56%, VDD_DIR 1.64%, VSS 1.62%, fed at the bump sites | sign-off `ir` |
| power at peak | | 106.4 mW | 485.6 mW, the slices included | sign-off `power` |
| throughput `lookups_per_kcycle` | at least 990 | 1,000 at the slice's ports | 995 at seed 1 (971 to 993 at seeds 2 to 5) | Workload throughput |
| hit latency `hit_latency_cycles` | at most 10 | | 9 | top bench workload run |
| coverage | 90% lines and branches | 99.3% and 98.3% | 99.2% and 98.5% | sign-off `coverage` |
| mutants caught | 85% of all, 70% of control | 26 of 30, 19 of 20 | 26 of 30, 18 of 20 | sign-off `mutants` |
| router violations, DRC | none beyond a stock block's | 0, 0 | 0, 180 (M7 width) | sign-off `routing`, `drc` |

![Static IR drop of VDD at the top](doc/ir_VDD.png)
![Static IR drop of VDD_DIR, the top's drop at each slice added to the slice's own map](doc/ir_VDD_DIR.png)

The IR maps are drawn by `make pictures-ir` (`scripts/ir_map.py`) from the top's third and the
slice's third sign-off runs. Every SRAM path rests on the macros' typical-only timing views, and
all power and IR figures on the estimated 3 mW a macro, so they are estimates. The throughput
figure comes from a workload in which a quarter of the lookups are MemRdI, which needs no NDR,
because the four head response ports together carry exactly as many NDRs as the slices make; with
an NDR for every lookup the same run prints `lookups_per_kcycle_all_ndr` 979 at seed 1.

## Status

The RTL is frozen at commit 40103de. From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

Closed:

- The specification, interface, reviews and integration notes in `doc/`, with both plan reviews
  and the protocol model findings in `doc/design_review.rst`.
- Two Murphi models (`make model`): the design passes both, and every review fault reappears with
  its fix switched off.
- RTL of both levels, the reference model and both testbenches; all runs pass.
- Both levels to GDS with no router violation, scan chains stitched, clock trees with the SRAM
  clocks on the register tree, the slice's and the top's LEF and SS, TT and FF Liberty views, the
  UPF, and `make handoff`, which gathers the hand-off package.
- Setup and hold in every mode at SS, TT and FF at both levels, and flat across the hierarchy.
- The project's own checks, each seen to fail on its bad input: four-state clamp simulation,
  four-state reset check, clamp structure, scan shift through all chains of both levels, floorplan
  and scan targets, SLVT share, flat timing, the UPF against the routed clamps, slice channels,
  the bump feed points and the IR map's input.
- CI runs coverage at both levels and the mutants of both levels.

Open, each listed in `signoff/pending`:

- `dir_slice`: the fourth whole run (flow of commit d90fe1a, clock gates copied across the SRAM
  columns) passed every check, setup +18.8 ps and hold +10.2 ps; it must be repeated with the
  removed pending row to print SIGNOFF PASS. The top has not been laid out again on its views.
- `dir_top:ir`: VDD_DIR 1.64% and VSS 1.62% against 1.6%. The current top flow keeps every
  slice's four VDD_DIR bump sites and flanks each head buffer's VDD strap with VSS; not yet signed
  off.
- `dir_top:drc`: the 1.4 um M7 straps over the slices broke M7's 640 nm width rule; the current
  flow draws them 0.544 um wide. Not yet signed off.
- `dir_top:clocks`, `sdc`, `constrained`, `exceptions`: not judged because one timing audit ran
  past the time-out; the top's configuration now sets `patience = 6`.
- `dir_top:levels`: follows the slice's verdict.
- `workload_seeds`: the throughput figure misses 990 at three of five seeds (971 to 993); the
  cause, the workload's independent random choice of slice, is written in the pending row.
- The top's own logic is 39,353 cells at synthesis, over twice its 16,000 estimate and over the
  32,000 that the limits name as its ceiling (sign-off's size check allows 48,000). The cause, the
  plan's register queues and ASAP7's inverted-output scan flops, is stated in the specification.
- `make signoff` was not run from a clean checkout in one piece with the current flow; its steps
  ran separately as recorded in `runs/`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: both levels' lock, design, bench, coverage and mutant checks, slice synthesis and layout through global placement with the floorplan and scan check, equivalence of the placed slice with its RTL, and early sign-off of both levels |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make layout` | both levels from netlist to GDS, and the slice's LEF and Liberty views |
| `make checks`, `make check-scan` | the project's own clamp, reset, clamp-structure and scan shift checks |
| `make model` | the Murphi protocol models (outside CI; needs Debian's `rumur`) |
| `make flat-timing`, `make checks-extra` | flat timing of both levels; the UPF, channel, bump feed and IR map checks |
| `make pictures-ir`, `make handoff` | the IR maps from the last sign-off runs; the hand-off package in `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command on each level and the project's own checks |

The IR maps need Python's `matplotlib` (`pip install matplotlib`). The project needs the machine's
`signoff` command, which is its sign-off, and the four tools that
`tools/README.rst` names for synthesis, place and route, simulation and equivalence, with
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. Everything tool-specific is in `tools/`.
`build/` may be a link to a folder elsewhere. The specification is `doc/spec.rst`, ports and
registers are in `doc/interface.rst`, the reviews in `doc/design_review.rst`, and the hand-off in
`doc/integration.rst`.
