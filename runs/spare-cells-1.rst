Spare cells, first layout
=========================

Release 1.1 held no spare cells, so any fix after the base layers were frozen needed a new mask
set. Release 1.2 adds spare groups at both levels (specification, Spare cells). A group's mix was
taken from each level's own cell usage in the release 1.1 netlists: a scan flop of the kind the
level uses, its commonest two- and three-input functions, inverters, an AO22 that stands in for the
2:1 mux the kit lacks, buffers of two sizes and a hold delay cell, all RVT. The placement stage
inserts the groups after the scan chains are stitched and before repair, on a grid of squares (20
um in the slice, 28 um in the top's north band, south strip and west block), one group at the
centre of each square's logic.

The spare report (``make spares-slice``, ``make spares-top``) reads the routed DEF and the netlist.
The figures below are from the layout that release 1.2's record was renewed on (built from commit
15bbe1e).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dir_slice``
     - ``dir_top``
     - Target
   * - groups
     - 40
     - 101
     -
   * - spares, all present and free
     - 680
     - 1,414
     -
   * - share of logic cells
     - 2.02% of 33,601
     - 2.29% of 61,802
     - about 2% (the report allows 1.8 to 2.6%)
   * - largest distance from a register to a spare flop
     - 13.5 um
     - 19.7 um
     - 30 um
   * - largest distance from a logic cell to a spare gate
     - 13.0 um
     - 20.0 um
     - 30 um
   * - leakage of the spares and their tie cells at TT
     - 0.05 uW
     - 0.10 uW
     -

The leakage is the sum of the TT Liberty's cell leakage over the spare and tie cells, which is
the corner sign-off's power check uses. At SS it is about 1.4 uW a slice and 2.4 uW at the top.

The spares survive every later stage: the report finds each inserted spare in the routed DEF, the
netlist and the final database, with its inputs on its group's tie nets and its outputs open. A
test session that ran ``remove_buffers`` and then ``repair_design`` on the placed slice kept all
760 spare and tie cells, and buffered no tie net. The flow's own checks of constraints, scan chains
and placement count spare flops apart and refuse one that is not held (``make
spares-checks-fails``), and ``make spares-fails`` shows the report refusing twelve bad DEF cases.

On the first layout with spares (the release 1.1 flow otherwise), the slice's routed setup slack
in the flow was +29.7 ps against +22.7 ps and the top's +29.0 ps against +16.9 ps, within the
spread of the flow's own runs, and utilization rose from 61.6% to 62.1% in the slice.

Not checked
-----------

The report measures reach between cell centres and counts every spare flop for every register,
whatever its clock domain. ``clk_cfg``'s ungated clock leaves are few, and a spare flop can lie
well over 30 um from one (review of the ECO stage, row ER-2).
