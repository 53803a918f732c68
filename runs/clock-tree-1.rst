Clock trees, release 1.1
========================

The release 1.0 layout clocked the top's registers 791.4 ps after the ``clk_core`` port at SS and
the slice's registers 348.4 ps after the slice's pin (record "Clock insertion delay of the release
layout"). Three causes were read from that layout and its clock breakdown:

- Every clock buffer was RVT, at 60 to 85 ps a stage at SS.
- The top's tree reached the slices' clock pins through seven general tree levels, with the root
  trunk's three repeaters alone taking 227 ps to the middle of the row, so the pins sat at 343 to
  425 ps.
- The top's registers were then balanced against the slices' pins plus the slice view's clock tree
  arcs, which put them about 400 ps behind the pins, 15 to 17 cells deep with nine padding chains.

The fix keeps RTL, floorplan, outlines, pins and testbench. The clock buffers, delay cells and
root buffers of both levels are LVT, the top's tree may use BUFx16f and BUFx24, and the four slice
pins hang on a trunk of their own (specification, Clock trees). The trunk is placed by script
before the tree is built and kept through it: a BUFx16f at the port, repeaters every 120 um along
y = 138 um to the middle of the row, one repeater on each branch and a buffer between each pair of
slices, eight cells in all, routed on M6 and M7. ``clk_cfg``'s root delay is made of LVT cells and
aimed at ``clk_core``'s mean itself. The head buffers keep their rule (a buffer of their own, fed
one tree level above the nearest register leaf).

Three trials were judged on the routed layout and on sign-off's ``slack`` before the one kept.

.. list-table::
   :header-rows: 1

   * - trial
     - top mean, flow (ps, SS)
     - slice pins, flow / sign-off (ps, SS)
     - top setup, flow / sign-off (ps)
     - kept
   * - LVT cells, the tree builder alone
     - 705.4 (at the tree)
     - 447, not signed off
     - not routed
     - no: the builder reached the pins through eight levels
   * - trunk, repeaters every 120 um
     - 564.0
     - 291 / 350
     - +15.9 / +11.4
     - no: port budgets taken before extraction
   * - trunk, repeaters every 80 um, double width and spacing
     - 586.6
     - 320 / 363
     - +2.3 / -3.2
     - no: slower, and an input port path failed
   * - trunk, 120 um, constraints read on extracted clocks, routed margin 25 ps
     - 579.3
     - 302.5 / 346
     - +17.8 / +6.5
     - yes

Before and after
----------------

Flow figures are the final stage's clock report and breakdown (mean of the registers' midway
arrivals, ps). Sign-off figures are from its ``slack`` and ``power`` checks on the kept layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - top ``clk_core`` registers, SS
     - 791.4 (705.0 to 858.1)
     - 579.3 (505.2 to 634.7)
   * - top ``clk_core`` registers, FF
     - 430.5
     - 357.5
   * - top ``clk_core`` spread of midway arrivals, SS
     - 56.3
     - 51.5
   * - slice pins from the top's port, SS
     - 343 to 425 (mean 388)
     - 302.5 (281.1 to 324.0)
   * - slice ``clk_core`` registers from its pin, SS
     - 348.4 (306.7 to 454.4)
     - 237.7 (200.4 to 298.8)
   * - slice ``clk_core`` registers from its pin, FF
     - 184.8
     - 139.6
   * - slice SRAMs from its pin, SS
     - 297.8
     - 189.6
   * - top ``clk_cfg`` registers, SS / FF
     - 749.9 / 380.2
     - 575.7 / 329.0
   * - head buffer clock pins, SS (all eight)
     - 803.1 to 816.8
     - 593.4 to 601.0
   * - head buffer clock pins, FF (all eight)
     - 
     - 356.5 to 375.4
   * - top clock cells (buffers, gates, delay cells)
     - 1,639 ``clk_core`` and 44 ``clk_cfg``
     - 1,625 ``clk_core`` and 45 ``clk_cfg``
   * - slice clock cells
     - 1,418
     - 1,248
   * - top setup / hold, sign-off
     - +31.2 / +10.2
     - +6.5 / +11.6
   * - slice setup / hold, sign-off
     - +18.8 / +10.2
     - +27.3 / +9.7
   * - slice power, sign-off
     - 107.0 mW
     - 106.4 mW

Both targets on insertion delay are met in the flow's report: the top's registers at 579.3 ps
(target 600) and the slice's at 237.7 ps (target 300). The four head buffers are clocked within
7.6 ps of each other at SS and 18.9 ps at FF.

Breakdown after
---------------

From the kept layout's ``final_clock_breakdown.txt``, mean of the midway arrivals in ps, flow's
extraction. The release's rows are in record "Clock insertion delay of the release layout".

.. list-table::
   :header-rows: 1

   * - stage
     - SS
     - FF
   * - top: port to root buffer output
     - 35.4
     - 20.0
   * - top: port to the four slice pins (trunk)
     - 302.5 (281.1 to 324.0)
     - 203.4 (188.9 to 218.0)
   * - slice: pin to its registers
     - 237.7
     - 139.6
   * - slice: pin to its SRAMs
     - 189.6
     - 115.0
   * - slice: clock gate, input to output
     - 26.0
     - 14.1
   * - slice: leaf cell to register
     - 29.5
     - 16.5
   * - top: registers in the north band (10,862)
     - 580.4, of it 0.9 padding
     - 358.3, of it 0.5 padding
   * - top: registers in the south strip (770)
     - 563.8, of it 94.3 padding
     - 347.3, of it 55.5 padding
   * - top: clock gate, input to output
     - 24.6
     - 13.7
   * - top: leaf cell to register
     - 31.4
     - 17.9
   * - top: ``clk_cfg`` root delay (nine delay cells) and registers
     - 492.6 and 575.7
     - 274.3 and 329.0

The padding sits where the tree builder put it: nine chains of two or three cells, most on the
branches to the south strip, whose registers the tree reaches in fewer levels than the north
band's.

What limits the top
-------------------

The trunk covers 580 um from the port to each slice pin, and sign-off reads it about 45 ps slower
than the flow's own extraction (346 against 302.5 ps), as the flow-against-sign-off record found
for long clock wires. The builder balances the top's registers on the flow's figures, so in
sign-off the slices launch later than the flow expected, and the paths from slice outputs into the
top's registers lose that time. They set the top's setup slack (+6.5 ps, ``u_slice0`` to
``g_head[0].u_ingress.u_birsp_queue``). Repeaters every 80 um at double width and spacing made the
trunk slower in both extractions. A clock port nearer the middle of the row would halve the trunk,
but the pins stay on the west edge in this release.

At FF ``clk_cfg``'s registers sit 28.5 ps before ``clk_core``'s in the flow's report (33.3 ps in
sign-off's ``clocks`` of the sixth ``make signoff``) (63 ps with the RVT delay chain of
the first trial), since the hold buffers of its delay chain scale differently from the trees'
buffers. Setup and hold between the two clocks pass at every corner.

What was not checked
--------------------

- TT is not in the flow's reports. Sign-off's TT figures come from the release run.
- The trials' sign-off runs timed the top only, with the slice's views of the kept slice.
