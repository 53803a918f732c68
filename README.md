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
commit 4b8e4e1.

**`dir_slice` is signed off (SIGNOFF PASS). `dir_top` is not signed off**, so the design as a
whole is not. See "Status".

## Targets and results

Slice figures come from the slice's second whole sign-off run, on the RTL of commit 8ae76b3 and
the flow of commit 4b8e4e1. Top figures come from the top's sign-off run on the RTL of commit
40103de, or from the run the row names. The records are in `runs/`.

| target | limit | dir_slice | dir_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | not signed off: `ir` fails; `routing`, `drc`, `clocks`, `sdc`, `constrained`, `exceptions`, `levels`, `goals` had not reported when this landed | Slice sign-off, second whole run; Top sign-off, second run |
| clock | 1.0 ns (`clk_cfg` 2.0 ns) | setup +32.3 ps, hold +10.1 ps | `slack` PASS in every mode at SS, TT and FF (slice paths by its Liberty views); flow: setup +16.8 ps, hold +11.9 ps | sign-off `slack`, every mode at SS, TT and FF |
| cells at synthesis | about 26,000 and 16,000 (ceilings 52,000 and 32,000) | 29,202 | 39,353 | synthesis of the same RTL |
| SLVT share | at most 28% per level | 7.5% at synthesis, 15.8% placed | 2.4% at synthesis, 12.9% placed | `scripts/slvt_share.py`, flow reports |
| slice utilization | 56% at floorplan | 56.0% at floorplan, 61.9% routed | | floorplan check, sign-off `placement` |
| channels between slices | at most 10 um | | 2.05 um (floorplan setting, no own check yet) | top floorplan |
| static IR drop at peak | 0.8% slice, 1.6% top | 0.73% at its M6 pins | 1.78% VDD, 3.92% VDD_DIR, 3.73% VSS (fail), fed over all M9 straps | sign-off `ir` |
| throughput `lookups_per_kcycle` | at least 990 | 1,000 at the slice's ports | 995 at seed 1 (971 to 993 at seeds 2 to 5) | Workload throughput |
| hit latency `hit_latency_cycles` | at most 10 | | 9 | top bench workload run |
| coverage | 90% lines and branches | 99.3% and 98.3% | PASS | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | PASS | sign-off `mutants` |
| router markers, DRC | none beyond a stock block's | 0, 0 | 0 in the flow; sign-off `routing` and `drc` not reported yet | sign-off `routing`, `drc` |

Every SRAM path rests on the macros' typical-only timing views and is an estimate. The
throughput figure comes from a workload in which a quarter of the lookups are MemRdI, which needs
no NDR, because the four head response ports together carry exactly as many NDRs as the slices
make; with an NDR for every lookup the same run prints `lookups_per_kcycle_all_ndr` 979 at seed 1.

## Status

Closed:

- The specification, interface, reviews and integration notes in `doc/`, with both plan reviews
  and the protocol model findings in `doc/design_review.rst`.
- Two Murphi models (`make model`): the design passes both, and every review fault reappears with
  its fix switched off.
- RTL of both levels, the reference model and both testbenches; all runs pass.
- The layout of both levels to GDS with no router marker, scan chains stitched, clock trees with
  the SRAM clocks on the register tree, the slice's LEF and SS, TT and FF Liberty views.
- `dir_slice` sign-off: SIGNOFF PASS.
- The project's own checks: four-state clamp simulation, four-state reset check, clamp
  structure, scan shift through all chains of both levels, floorplan and scan targets, SLVT
  share, each seen to fail on its bad input.

Open, each listed in `signoff/pending`:

- `dir_top` sign-off: the IR drop misses 1.6% on all three nets (`dir_top:ir`); the checks
  that had not reported when this landed are to be read from the next whole run.
- The top's mutant check passed in its whole run but is not in CI yet.
- Flat timing across the hierarchy has no script yet.
- The top's IR drop is taken at its own supply pins; the bump sites are placed but not yet
  given to sign-off as feed points, and no IR map of either rail is drawn.
- The channel width between slices is set by the floorplan script but no check holds it.
- The throughput figure misses 990 at three of five seeds (971 to 993); about 3% of slice cycles
  are lost with work waiting, cause not found.
- The top's own logic is 39,353 cells at synthesis, over twice its 16,000 estimate and over the
  32,000 that the limits name as its ceiling (sign-off's size check allows 48,000). The cause, the
  plan's register queues and ASAP7's inverted-output scan flops, is stated in the specification.
- The RTL is not frozen; hand-off views of the top (LEF, Liberty) and the UPF are not written.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: both levels' lock, design and bench checks, slice synthesis and layout through global placement with the floorplan and scan check, equivalence of the placed slice with its RTL, and early sign-off of both levels |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make layout` | both levels from netlist to GDS, and the slice's LEF and Liberty views |
| `make checks`, `make check-scan` | the project's own clamp, reset, clamp-structure and scan shift checks |
| `make model` | the Murphi protocol models (outside CI; needs Debian's `rumur`) |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command on each level and the project's own checks |

The project needs the machine's `signoff` command, which is its sign-off, and the four tools that
`tools/README.rst` names for synthesis, place and route, simulation and equivalence, with
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. Everything tool-specific is in `tools/`.
`build/` may be a link to a folder elsewhere. The specification is `doc/spec.rst`, ports and
registers are in `doc/interface.rst`, the reviews in `doc/design_review.rst`, and the hand-off in
`doc/integration.rst`.
