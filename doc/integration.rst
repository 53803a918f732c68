Integration notes
=================

You place ``dir_top`` on the chip as one hard block. It holds the four hardened slices
``u_slice0`` to ``u_slice3`` on the switched rail VDD_DIR, and its own logic on VDD. The block
needs two related clocks, an asynchronous reset, a regulator for VDD_DIR with a power-good signal,
and bumps on a fixed grid. This document gives what you need to build those and to check the block
in its place.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Level
     - Contents
   * - GDS
     - ``dir_top``
     - the full layout with the slices placed in it. The SRAM macros are black boxes named by their
       cell.
   * - LEF
     - ``dir_top``, ``dir_slice``
     - abstracts with pins, obstructions and supply pins. The slice's supply pins are its M6
       straps.
   * - Liberty
     - ``dir_top``, ``dir_slice``
     - timing views at SS, TT and FF
   * - Verilog netlist
     - ``dir_top``, ``dir_slice``
     - the routed netlists, with the scan chains stitched
   * - SPEF
     - ``dir_top``, ``dir_slice``
     - parasitics at each corner
   * - SDC
     - ``dir_top``, ``dir_slice``
     - one set for each mode: ``slices_on``, ``slices_off`` and ``scan_shift``
   * - UPF
     - ``dir_top``
     - the power intent described below
   * - IR maps
     - ``dir_top`` (VDD and VDD_DIR), ``dir_slice``
     - pictures of the static drop at peak power

The views come from the layout flow of each level. Figures that rest on the kit's abstract or
typical-only SRAM models are estimates.


Clocks
------

``clk_core`` runs at 1.0 GHz. ``clk_cfg`` runs at 500 MHz and must come from your clock generator
as ``clk_core`` divided by two, with its rising edges on alternate rising edges of ``clk_core`` at
the block's ports. Either set of alternate edges will do, and the block uses rising edges only.
Paths between the two clocks are timed over one ``clk_core`` cycle with both clock ports taken as
aligned. Keep the offset between the two ports within the hold uncertainty that the specification
gives, or give the block's constraints the offset as clock latency.

In scan shift the tester drives both clocks at 100 MHz, in phase.

The block's clock insertion delay at each corner comes from its clock tree run (to be measured).
Balance your tree to it.


Reset and power-good
--------------------

``rst_n`` is asynchronous and active low, with the minimum length that the interface specification
gives. Reset the host links and the AXI4-Lite master together with it, because requests that the
block had accepted get no answer after a reset.

``pwr_dir_good`` is asynchronous. Raise it only once VDD_DIR is within its tolerance. The block
synchronizes it on ``clk_core``. ``pwr_dir_en`` is the regulator's enable, driven from a
``clk_cfg`` register. The power sequence, the registers that drive it and what ``scan_mode`` forces
are in the interface specification.

On a power failure the slices must keep working until their clamps are closed, because an output of
a failing slice that passes an open clamp can put a false write command on a memory channel or a
false NDR or BISnp on a head port. The two-register synchronizer and the power controller's
register close every clamp at the third ``clk_core`` edge after ``pwr_dir_good`` falls, or at the
fourth when the synchronizer's first register misses the first edge. That is less than 4 ns after
the fall. Your regulator must therefore drop ``pwr_dir_good`` at least 4 ``clk_core`` cycles
(4 ns) before VDD_DIR falls below 0.63 V, the lowest voltage at which the slices are signed off.

When software clears ``PWR_CTRL.rail_on``, the status clamps close and the slice reset is asserted
at the first ``clk_core`` edge after ``pwr_dir_en`` falls. Keep VDD_DIR within its tolerance for at
least 2 ns after ``pwr_dir_en`` falls.


Write data
----------

The block carries no line data. The DRAM controller pairs the write data on the device's data path
with each MemWr command by host and tag. A MemWr that gets an error NDR sends no memory command, so
your data path must drop its write data by the NDR. When the error NDR of a MemWr leaves
``head<n>_rsp``, discard the write data of that host and tag before any later command of the same
host and tag is paired. Otherwise the next write with that tag can take the stale data. The same
holds for any other RwD that carried data and got an error NDR.


Power intent
------------

The UPF states the following intent.

- There are three supply nets. VDD is on whenever the chip runs. VDD_DIR is switched by the board
  regulator, and the block has no power switch of its own. VSS is common to both.
- The top is in a domain on VDD. The four slice instances are in a domain on VDD_DIR.
- Two power states are legal, both rails on, and VDD on with VDD_DIR off. VDD_DIR on with VDD off is
  not used.
- Every output of a slice is isolated in the top's domain, clamped to 0. The isolation cells are
  the AND2 cells that the RTL instantiates behind ``dir_clamp``, in two groups with their own
  enables from the power controller, so the UPF maps isolation onto those instances and no new cell
  is inserted. The status group covers ``clear_done``, ``idle`` and the ECC outputs, and the traffic
  group every other output.
- Inputs of the slices need no isolation, because the top is on whenever the slices are.
- Both rails are at 0.7 V, so there are no level shifters.
- Nothing is retained. A slice's state is rebuilt by its reset and its directory clear.


Bumps
-----

The bump sites stand on a grid of 50 um, in columns at x = 14 + 50k um and lines at
y = 25 + 50k um from the die's origin: 14 columns and 4 lines on the 650.808 by 200.880 um die,
52 sites in all. Power and ground alternate in a checkerboard. A site whose column and line numbers
add up to an even number carries power, and the others carry VSS. A power site over the slice row
carries VDD_DIR, and one elsewhere carries VDD. The exception is every other ground site on the
row's lowest line (x = 164, 364 and 564 um at y = 25 um), which carries VDD: the M9 straps under
it bring VDD to the top's cells south of the row, which no other strap reaches.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sites
   * - VDD_DIR
     - 18, all over the slice row
   * - VDD
     - 11
   * - VSS
     - 23

Use pads at least 16 um across. The IR analysis of the top feeds each site through the M9 straps
under a 16 um square, at points 2 um apart (``signoff/dir_top.sources.toml``, written by
``scripts/bump_sources.py`` from the routed top and held to it by ``make bump-sources``), so a smaller pad gives a higher drop than the one
reported. The layout run lists every site with its rail in ``reports/bump_sites.tsv`` of the top's
build folder.


Port budgets
------------

Each budget is the time that your side of a path may take, counted from the mean clock arrival at
the block's own registers. Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a load of
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``head<n>_*``
     - ``clk_core``
     - 450 ps
     - 450 ps
   * - ``mem<c>_req_*``
     - ``clk_core``
     - 400 ps
     - 400 ps
   * - ``axi_*``, ``irq``, ``pwr_dir_en``
     - ``clk_cfg``
     - 1,000 ps
     - 1,000 ps
   * - every port, in ``scan_shift``
     - both
     - 2.0 ns
     - 2.0 ns

The minimum delays are 0 ps. ``rst_n`` and ``pwr_dir_good`` are asynchronous and have no budget.
The pin edges are in the interface specification. Head ``n`` sits above slice ``n`` and channel
``c`` below slice ``c``.


Scan chains
-----------

The block has 20 chains, shifted by ``scan_en`` while ``scan_mode`` is high.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Chains
     - Level
     - Clock
     - Length
   * - 0 to 3
     - ``dir_top``
     - ``clk_core`` and ``clk_cfg``, with a lockup latch where a chain passes from one to the other
     - to be measured
   * - ``4+4k`` to ``7+4k``
     - slice ``k``
     - ``clk_core``
     - to be measured

The chains are stitched by location after the first global placement. ASAP7's scan flip-flops
invert, so the stitching run reports each chain's length and whether a pattern leaves it inverted.
The slice chains need VDD_DIR, which ``scan_mode`` keeps on through ``pwr_dir_en``. Start shifting
only after the regulator shows power-good.
