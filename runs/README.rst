Runs
====

Each row is one run of the layout flow or of sign-off that decided something. WNS, TNS and hold
are at the slow corner in ``slices_on`` unless the row says otherwise, from the flow's own timing
(``reports/*_figures.txt``) or from sign-off where the stage is ``signoff``. Overflow is global
routing's count of tracks over the adjusted capacity at its last pass. DRC is the router's marker
count. Area is the cell area without macros. The last column names the run's record in this folder.

.. list-table::
   :header-rows: 1
   :widths: 16 9 10 9 9 9 12 7 10 19

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial placement, first netlist
     - slice
     - placement
     - -14.1
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - Slice trial placement
   * - trial placement, channel share 0.2
     - slice
     - placement
     - +15.3
     - 0
     - not run
     - not run
     - not run
     - 4,870
     - Slice trial placement
   * - trial placement
     - top
     - placement
     - -130
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - Top trial placement
   * - first route, 16 tracker entries
     - slice
     - final
     - +7.2
     - 0
     - +13.4 (FF)
     - not kept
     - 0
     - 5,991
     - Slice first route
   * - first route
     - top
     - final
     - +8.3
     - 0
     - +12.0 (FF)
     - not kept
     - 0
     - 9,368
     - Top first route
   * - route, 12 tracker entries
     - slice
     - final
     - +15.9
     - 0
     - +10.6 (FF)
     - 1,737
     - 0
     - 5,482
     - Slice route with twelve tracker entries
   * - first sign-off, 12 tracker entries
     - slice
     - signoff
     - +9.8
     - 0
     - +10.2
     - 1,737
     - 0
     - 5,482
     - Slice sign-off, first whole run
   * - clusters of 10 um
     - slice
     - signoff
     - +32.3
     - 0
     - +10.1
     - 3,679
     - 0
     - 5,487
     - Slice sign-off, second whole run
   * - first sign-off, stale inputs
     - top
     - signoff
     - -70.8
     - -622
     - not kept
     - not kept
     - 0
     - 9,338
     - Top sign-off, first attempt
   * - config copies, port buffers
     - top
     - final
     - +16.8
     - 0
     - +11.9 (FF)
     - not kept
     - 0
     - 9,662
     - Top sign-off, first attempt
   * - workload
     - top
     - bench
     - 995 lookups per 1,000 cycles
     - 
     - 
     - 
     - 
     - 
     - Workload throughput
   * - second sign-off
     - top
     - signoff
     - pass
     - 0
     - pass
     - not kept
     - not reported
     - 9,662
     - Top sign-off, second run
   * - M6 straps 0.544 um every 2.16 um
     - slice
     - final
     - +16.4
     - 0
     - +10.0 (FF)
     - 0 edges short
     - 0
     - 5,480
     - Slice sign-off, third whole run
   * - third sign-off
     - slice
     - signoff
     - +11.3
     - 0
     - +10.0
     - not kept
     - 0
     - 5,480
     - Slice sign-off, third whole run
   * - bump feeds, mesh 2.0 um every 6.0 um
     - top
     - power, ir
     - VDD 1.91%
     - 
     - 
     - 
     - 
     - 
     - Top IR drop at the bump sites, trial run
   * - clock gate copies (trial)
     - slice
     - final
     - +19.0
     - 0
     - +10.3 (FF)
     - not kept
     - 0
     - 5,544
     - Slice clock slew at the typical corner
   * - flat timing
     - both
     - flat
     - +16.4
     - 0
     - +10.0 (FF)
     - 
     - 
     - 
     - Flat timing across the hierarchy, first run
   * - third sign-off
     - top
     - signoff
     - +25.0
     - 0
     - +11.5
     - not kept
     - 180 (M7 width)
     - 9,579
     - Top sign-off, third run
   * - fourth sign-off
     - slice
     - signoff
     - +18.8
     - 0
     - +10.2 (FF)
     - not kept
     - 0
     - 5,543
     - Slice sign-off, fourth whole run
   * - fourth layout, 0.544 um M7 straps, south feeds on ground sites
     - top
     - global route
     - -28.7
     - -1,017
     - -1.5 (FF)
     - 1,632
     - not run
     - 9,858
     - Top sign-off, fourth run
   * - fourth layout
     - top
     - final
     - +16.2
     - 0
     - +10.7 (FF)
     - 
     - 0
     - 9,958
     - Top sign-off, fourth run
   * - fifth sign-off, first make signoff
     - slice
     - signoff
     - +18.8
     - 0
     - +10.2 (FF)
     - not kept
     - 0
     - 5,543
     - Slice sign-off, fifth whole run (first make signoff)
   * - fourth sign-off
     - top
     - signoff
     - +18.0
     - 0
     - +10.9 (FF)
     - not kept
     - 0
     - 9,958
     - Top sign-off, fourth run
   * - first make signoff, clean clone
     - both
     - all
     - 
     - 
     - 
     - 
     - 
     - 
     - make signoff, first run from a clean clone
   * - second make signoff, clean clone, every step
     - both
     - signoff
     - +18.8 / +18.0
     - 0
     - +10.2 / +10.9 (FF)
     - not kept
     - 0
     - 5,543 / 9,958
     - make signoff, second run from a clean clone
   * - sharper benches for the surviving mutants
     - both
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - Surviving mutants, sharper benches
   * - third make signoff, clean clone, sharper benches
     - both
     - signoff
     - +18.8 / +18.0
     - 0
     - +10.2 / +10.9 (FF)
     - not kept
     - 0
     - 5,543 / 9,958
     - make signoff, third run from a clean clone
   * - throughput at 32 seeds, crossbar preference on a scratch copy
     - top
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - Workload throughput
   * - fourth make signoff, clean clone
     - both
     - signoff
     - +18.8 / +18.0
     - 0
     - +10.2 / +10.9 (FF)
     - not kept
     - 0
     - 5,543 / 9,958
     - make signoff, fourth run from a clean clone
   * - wider head buffer straps, top flow, power, ir and drc
     - top
     - route
     - +16.1
     - 0
     - +10.3 (FF)
     - not kept
     - 0
     - 9,798
     - Head buffer supply strap, trial run
   * - slice sign-off with the release bars and the die-area goal
     - slice
     - signoff
     - +18.8
     - 0
     - +10.2 (FF)
     - not kept
     - 0
     - 5,543
     - Slice sign-off with the release bars
   * - flat timing with the top's hand-off constraints, wider straps
     - both
     - flat
     - +16.1
     - 0
     - +10.3 (FF)
     - 
     - 
     - 
     - Flat timing on the wider head buffer straps
   * - fifth make signoff, clean clone, release bars
     - both
     - signoff
     - +18.8 / +31.2
     - 0
     - +10.2 / +10.2 (FF)
     - not kept
     - 0
     - 5,543 / 9,798
     - make signoff, fifth run from a clean clone
   * - release layout's clock breakdown, no layout run
     - both
     - final
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock insertion delay of the release layout
   * - flow against sign-off on the release top, own timing sessions
     - top
     - signoff
     - +16.1 / +31.2
     - 0
     - +10.3 / +10.2 (FF)
     - 
     - 
     - 
     - Top timing, flow against sign-off
   * - trunk every 120 um, sign-off slack
     - top
     - signoff
     - +11.4
     - 0
     - +11.3 (FF)
     - not kept
     - 0
     - 9,567
     - Clock trees, release 1.1
   * - trunk every 80 um at double width, sign-off slack
     - top
     - signoff
     - -3.2
     - not read
     - +10.4 (FF)
     - not kept
     - 0
     - 9,633
     - Clock trees, release 1.1
   * - kept trees, sign-off slack, power, placement and routing with the record
     - both
     - signoff
     - +27.3 / +6.5
     - 0
     - +9.7 / +11.6 (FF)
     - not kept
     - 0
     - 5,437 / 9,580
     - Clock trees, release 1.1
   * - sixth make signoff, clean clone, release bars
     - both
     - signoff
     - +27.3 / +6.5
     - 0
     - +9.7 / +11.6 (FF)
     - not kept
     - 0
     - 5,437 / 9,580
     - make signoff, sixth run from a clean clone
   * - seventh make signoff, clean clone, release bars, every step passing
     - both
     - signoff
     - +27.3 / +6.5
     - 0
     - +9.7 / +11.6 (FF)
     - not kept
     - 0
     - 5,437 / 9,580
     - make signoff, seventh run from a clean clone
   * - scan enable hold repair, flat timing with ``scan_en`` free and sign-off slack
     - top
     - signoff
     - +13.0
     - 0
     - +11.6 (FF)
     - not kept
     - 0
     - not read
     - Scan enable timing, first run
   * - eighth make signoff, clean clone, release bars, every step passing: release 1.1
     - both
     - signoff
     - +27.3 / +13.0
     - 0
     - +9.7 / +11.6 (FF)
     - not kept
     - 0
     - 5,437 / 9,574
     - make signoff, eighth run from a clean clone
   * - spares inserted, release 1.1 flow otherwise
     - both
     - final
     - +29.7 / +29.0
     - 0
     - +10.2 / +12.4 (FF)
     - not kept
     - 0
     - 5,518 / 9,623
     - Spare cells, first layout
   * - routed repair and final timing on OpenROAD's extraction, spares in
     - both
     - signoff
     - +30.1 / +29.6
     - 0
     - +12.5 / +11.3 (FF)
     - not kept
     - 0
     - 5,574 / 10,037
     - Flow timing on sign-off's parasitics
   * - the same, ``clk_cfg`` aimed 4 ps late, record renewed
     - both
     - signoff
     - +28.6 / +30.6
     - 0
     - +12.5 / +11.9 (FF)
     - not kept
     - 0
     - 5,570 / 9,610
     - Flow timing on sign-off's parasitics
   * - ninth make signoff, clean clone, release bars: release 1.2 (flat timing steps rerun after a fix)
     - both
     - signoff
     - +28.6 / +30.6
     - 0
     - +12.5 / +11.9 (FF)
     - not kept
     - 0
     - 5,570 / 9,610
     - make signoff, ninth run from a clean clone
   * - ECO trials on the release 1.2 layout
     - both
     - signoff
     - +28.6 / +30.9
     - 0
     - +12.5 / +11.9 (FF)
     - not kept
     - 0
     - not read
     - ECO trials, release 1.2
   * - repaired top RTL (pooled launch order, BI tag life), slice netlist unchanged
     - both
     - final
     - +31.5 / +29.8
     - 0
     - +12.5 / +11.4 (FF)
     - not read
     - 0
     - 5,570 / 9,881
     - Pooled launch order and BI tag life, release 1.3
   * - the same, ``clk_cfg``'s trim cell judged by its expected delay
     - both
     - final
     - +31.5 / +30.5
     - 0
     - +12.5 / +11.8 (FF)
     - not read
     - 0
     - 5,570 / 9,773
     - Pooled launch order and BI tag life, release 1.3
   * - record renewed: whole slice run at the peak workload, top's bench, slack, power, placement and routing
     - both
     - signoff
     - +28.6 / +30.6
     - 0
     - +12.5 / +11.8 (FF)
     - not read
     - 0
     - 5,570 / 9,773
     - Pooled launch order and BI tag life, release 1.3
   * - tenth make signoff, clean clone, release bars, first pass (top: stale allow entries, ``scan_en`` flat hold -0.3 ps)
     - both
     - signoff
     - +28.6 / +30.6
     - 0
     - +12.5 / +11.8 (FF)
     - not read
     - 0
     - 5,570 / 9,773
     - make signoff, tenth run from a clean clone
   * - the same, second pass: delay cells at the slices' ``scan_en`` pins, top laid out and signed off again: release 1.3
     - both
     - signoff
     - +28.6 / +39.2
     - 0
     - +12.5 / +11.5 (FF)
     - not read
     - 0
     - 5,570 / 9,766
     - make signoff, tenth run from a clean clone
   * - bounds on slice output paths from placement on (working build)
     - top
     - global route
     - -537.5
     - -342,705.5
     - +1.9 (FF)
     - not read
     - not run
     - 9,606
     - Slice pin paths held to their budget
   * - bounds from the clock tree on, inputs of a gate one by one: the release 1.4 layout
     - both
     - final
     - +30.0 / +30.0
     - 0
     - +14.2 / +11.1 (FF)
     - 0
     - 0
     - 5,632 / 9,910
     - Slice pin paths held to their budget
   * - sign-off ``--only slack`` of that layout, and the flow's endpoints against it
     - both
     - signoff
     - +29.3 / +29.9
     - 0
     - +14.3 / +11.1 (FF)
     - not read
     - 0
     - 5,632 / 9,910
     - Timing correlation: inputs that switch together
   * - record renewed: whole slice run, top's bench, slack, power, placement and routing
     - both
     - signoff
     - +29.3 / +29.9
     - 0
     - +14.3 / +11.1 (FF)
     - not read
     - 0
     - 5,632 / 9,910
     - make signoff, eleventh run from a clean clone
   * - eleventh make signoff, clean clone, release bars, in one piece: release 1.4
     - both
     - signoff
     - +29.3 / +29.9
     - 0
     - +14.3 / +11.1 (FF)
     - not read
     - 0
     - 5,632 / 9,910
     - make signoff, eleventh run from a clean clone
   * - twelfth make signoff, clean clone, release bars, in one piece, no plotting package on the machine
     - both
     - signoff
     - +29.3 / +29.9
     - 0
     - +14.3 / +11.1 (FF)
     - not read
     - 0
     - 5,632 / 9,910
     - make signoff, twelfth run from a clean clone, on a machine without a plotting package
   * - thirteenth make signoff, clean clone, release bars, in one piece: release 1.4
     - both
     - signoff
     - +29.3 / +29.9
     - 0
     - +14.3 / +11.1 (FF)
     - not read
     - 0
     - 5,632 / 9,910
     - make signoff, thirteenth run from a clean clone
