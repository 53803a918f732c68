Integration notes
=================

You place ``dir_top`` on the chip as one hard block of 650.808 um by 200.880 um. It holds the four
hardened slices ``u_slice0`` to ``u_slice3`` (cell ``dir_slice``, 155.088 um by 122.040 um each) on
the switched rail VDD_DIR, and its own logic and head buffers on VDD. The block needs two related
clocks, an asynchronous reset, a regulator for VDD_DIR with a power-good signal, bumps on a fixed
grid and a tester for its 20 scan chains. This document gives what you need to build those and to
check the block in its place from the hand-off package alone.

Figures marked "eleventh make signoff" come from the eleventh ``make signoff``, on commit 1b46f64.
The twelfth and thirteenth runs, on commits 52bcc4e and cc7cc81 (release 1.4), which change no
layout script, constraint or sign-off file, gave the same figures. Every timing figure of a path
through an SRAM rests on the kit's ``fakeram7_128x64`` and ``fakeregfile_128x64`` models, which
have typical-only timing, and every IR figure rests on an estimated 3 mW per macro. Both kinds are
estimates and are marked so below.


Hand-off package
----------------

``make handoff`` gathers the package into ``build/handoff`` from the routed layouts of both levels,
the constraints, the UPF and the IR maps of the last sign-off runs. It needs ``make layout`` and
``make pictures-ir`` to have run, and ``make signoff`` runs it after both levels' sign-off. The
package holds the following files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``dir_top.gds``
     - layout of the whole block with the slice layout merged. The SRAMs are empty cells named by
       their kit cell, because the kit has no layout of them.
   * - ``dir_top.lef``
     - abstract of the block with its signal pins, blockages and the supply pins VDD, VDD_DIR and
       VSS, which are its M9 straps
   * - ``dir_top_SS.lib``, ``dir_top_TT.lib``, ``dir_top_FF.lib``
     - timing models of the block at SS, TT and FF, each built with the slice's model of the same
       corner. Estimate.
   * - ``dir_top.v``
     - routed netlist of the top, with the scan chains stitched. The slices appear as instances of
       ``dir_slice``.
   * - ``dir_top.spef``
     - parasitics that sign-off extracted from the routed top, slices excluded. ASAP7 has one RC
       set, so one file serves every corner.
   * - ``dir_top_MODE_CORNER.sdc``, nine files
     - constraints of the top in each mode (``slices_on``, ``slices_off``, ``scan_shift``) at each
       corner (``SS``, ``TT``, ``FF``)
   * - ``dir_top.upf``
     - power intent of the top and its switched slices
   * - ``dir_slice.gds``
     - layout of the slice, with its SRAMs as empty cells
   * - ``dir_slice.lef``
     - abstract of the slice with its pins, blockages and the supply pins VDD and VSS, which are its
       M6 straps
   * - ``dir_slice_SS.lib``, ``dir_slice_TT.lib``, ``dir_slice_FF.lib``
     - timing models of the slice at SS, TT and FF. Estimate.
   * - ``dir_slice.v``
     - routed netlist of the slice, with its four scan chains stitched
   * - ``dir_slice.spef``
     - parasitics that sign-off extracted from the routed slice
   * - ``dir_slice_MODE_CORNER.sdc``, nine files
     - constraints of the slice in each mode at each corner
   * - ``ir_VDD.png``
     - static IR drop of VDD over the top at peak power. Estimate.
   * - ``ir_VDD_DIR.png``
     - static IR drop of VDD_DIR at peak power, the top's drop at each slice added to the slice's own
       map. Estimate.
   * - ``MANIFEST.tsv``
     - one line per file with its name, size in bytes, SHA-256 and a description

Check the files against ``MANIFEST.tsv`` after every copy. ``make handoff`` removes any file of
``build/handoff`` that the manifest no longer names, so the folder never holds a stale view.

Constraints in the package
~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own constraints in ``constraints/`` set their port delays through a procedure of the
sign-off installation, which places each budget at the mean clock arrival of the block's registers.
The package's SDC files need no such procedure. Each is written by a timing session that has read
the routed database, sign-off's parasitics and the project's constraints for that level and mode,
with one corner loaded, so every port delay stands as a number. Each delay is given against the
clock pin of the register nearest the mean clock arrival at that corner (``-reference_pin``).
That register differs between corners, so each mode has one file a corner, and you read the file
of the corner that your session times. The files are plain SDC, and ``make handoff`` stops when
one holds anything else.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Mode
     - ``dir_top``
     - ``dir_slice``
   * - ``slices_on``
     - the functional block, ``clk_core`` at 1.0 ns and ``clk_cfg`` at 2.0 ns, ``scan_mode`` and
       ``scan_en`` held at 0. This is the main mode.
     - the functional slice at 1.0 ns, ``scan_en`` held at 0
   * - ``slices_off``
     - as ``slices_on``, with the enable pin of every clamp held at 0, so no slice output reaches
       the top's logic
     - as ``slices_on``, with ``rst_n`` held at 0
   * - ``scan_shift``
     - ``scan_mode`` and ``scan_en`` held at 1, both clocks at 10 ns
     - ``scan_en`` held at 1, ``clk_core`` at 10 ns

Every mode sets a setup uncertainty of 30 ps on ``clk_core`` and 60 ps on ``clk_cfg`` and on paths
between the two, a hold uncertainty of 8 ps, and derates of 0.95 and 1.05. The SRAM cells get 0.90
and 1.10 on their cell delays, because their views are typical only. Sign-off timed the project's
own versions of these files at SS (0.63 V, 100 C), TT and FF.

Read-back check
~~~~~~~~~~~~~~~

``make check-handoff`` reads the package back as you would. For each level, mode and corner it
runs one timing session that reads only the package's netlist, parasitics and SDC of that corner,
the slice's LEF and Liberty for the top, and the kit's own standard-cell and SRAM views and LEFs.
It then compares each session's worst setup and hold slack with the figure of the same mode and
corner in the last sign-off report of that level. It fails when a figure at SS, TT or FF differs by
more than 1 ps, when a session ends without a result, or when the package lacks a file.
``make check-handoff-fails`` shows it failing on a package with one input delay moved by 50 ps and
on one without its SPEF.

Each SDC file names, for every clock, the register that sign-off's own timing session of that
mode and corner picked as the one nearest the mean clock arrival, taken from the constraints as
that session held them. The session that writes the file picks a register again, and among
registers of nearly equal arrival its pick can differ: in ``scan_shift`` the slice's files named
other registers and read setup back 1.29 ps off at TT until the step took sign-off's. The
``slices_on`` and ``slices_off`` files are written in OpenROAD, the timer that sign-off uses; the
``scan_shift`` files in the layout tool, because OpenROAD passes no clock through a clock gate
whose scan enable is held at 1. The package of the eleventh ``make signoff`` read back as follows,
in ps; SRAM paths are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 16 16 16 14

   * - Level
     - Mode
     - Corner
     - Setup, read back
     - Setup, sign-off
     - Hold, read back
     - Hold, sign-off
   * - ``dir_top``
     - ``slices_on``
     - SS
     - 29.636
     - 29.889
     - 27.984
     - 27.990
   * - ``dir_top``
     - ``slices_on``
     - TT
     - 173.063
     - 173.027
     - 17.278
     - 17.278
   * - ``dir_top``
     - ``slices_on``
     - FF
     - 247.752
     - 247.764
     - 11.120
     - 11.135
   * - ``dir_top``
     - ``slices_off``
     - SS
     - 29.636
     - 29.889
     - 27.984
     - 27.990
   * - ``dir_top``
     - ``slices_off``
     - TT
     - 173.063
     - 173.027
     - 17.278
     - 17.278
   * - ``dir_top``
     - ``slices_off``
     - FF
     - 247.753
     - 247.764
     - 11.120
     - 11.135
   * - ``dir_top``
     - ``scan_shift``
     - SS
     - 694.866
     - 694.751
     - 27.984
     - 27.990
   * - ``dir_top``
     - ``scan_shift``
     - TT
     - 795.902
     - 795.851
     - 17.278
     - 17.278
   * - ``dir_top``
     - ``scan_shift``
     - FF
     - 850.282
     - 850.160
     - 11.120
     - 11.135
   * - ``dir_slice``
     - ``slices_on``
     - SS
     - 29.108
     - 29.280
     - 34.420
     - 34.420
   * - ``dir_slice``
     - ``slices_on``
     - TT
     - 126.138
     - 126.238
     - 21.560
     - 21.559
   * - ``dir_slice``
     - ``slices_on``
     - FF
     - 178.578
     - 178.558
     - 14.246
     - 14.250
   * - ``dir_slice``
     - ``slices_off``
     - SS
     - 29.108
     - 29.280
     - 34.420
     - 34.420
   * - ``dir_slice``
     - ``slices_off``
     - TT
     - 126.138
     - 126.238
     - 21.560
     - 21.559
   * - ``dir_slice``
     - ``slices_off``
     - FF
     - 178.578
     - 178.558
     - 14.246
     - 14.250
   * - ``dir_slice``
     - ``scan_shift``
     - SS
     - 3629.108
     - 3629.280
     - 34.420
     - 34.420
   * - ``dir_slice``
     - ``scan_shift``
     - TT
     - 3726.137
     - 3726.237
     - 21.560
     - 21.559
   * - ``dir_slice``
     - ``scan_shift``
     - FF
     - 3778.579
     - 3778.557
     - 14.246
     - 14.250

Every figure lies within 1 ps of sign-off's; the largest difference is 0.25 ps, the top's setup
at SS.


Clocks
------

``clk_core`` runs at 1.0 GHz and ``clk_cfg`` at 500 MHz. Your clock generator must make
``clk_cfg`` by dividing ``clk_core`` by two, so that the rising edges of ``clk_cfg`` fall on
alternate rising edges of ``clk_core`` at the block's ports. Either set of alternate edges will do,
and the block uses rising edges only. Paths between the two clocks are synchronous, have no
synchronizer and are timed over one ``clk_core`` cycle, with both clock ports taken as aligned and
the uncertainties above between them. Deliver the two clocks aligned at the ports. If your tree
leaves an offset between them, add it to the constraints as source latency and time the block
again.

In scan shift your tester drives both clocks at 100 MHz, in phase.

Balance your tree to the block's clock insertion delay, the mean clock arrival at its registers
from the clock port (eleventh make signoff, sign-off ``clocks``). Balance both clocks to
``clk_core``'s figure and deliver them aligned at the ports, since the block times the paths
between them with the ports aligned. ``clk_cfg``'s own figure is given for reference. Inside the
block ``clk_cfg``'s registers sit 3.1 ps after ``clk_core``'s at SS and 8.8 ps before them at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``, ``dir_top``
     - 564.6 ps
     - 427.8 ps
     - 349.7 ps
   * - ``clk_cfg``, ``dir_top``
     - 567.7 ps
     - 425.4 ps
     - 340.9 ps
   * - ``clk_core``, ``dir_slice`` alone
     - 245.1 ps
     - 181.3 ps
     - 145.7 ps

The same run gives a clock skew of 41.4 ps over the top's registers and 23.7 ps over its port
registers, at SS. Both clock ports stay on the west edge. Inside the top, the four slices are
clocked from a trunk of their own along the north edge of the slice row, and the top's registers
are balanced against it (specification, Clock trees). Release 1.3 had 570.4 ps at SS for
``clk_core``, so a tree balanced to that figure must be balanced again.


Port budgets
------------

Each budget is the time that your side of a path may take, counted from the mean clock arrival at
the block's own registers. Every port, clocks and resets included, is timed with a
``BUFx2_ASAP7_75t_R`` driver and a load of 5 fF. The minimum delays are 0 ps, so the block's own
hold checks assume that your side adds no time.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports of ``dir_top``
     - Clock
     - ``slices_on``, ``slices_off``
     - ``scan_shift``
   * - ``head<n>_*``
     - ``clk_core``
     - 450 ps
     - 2,000 ps
   * - ``mem<c>_req_*``
     - ``clk_core``
     - 400 ps
     - 2,000 ps
   * - ``axi_*``, ``irq``, ``pwr_dir_en``
     - ``clk_cfg``
     - 1,000 ps
     - 2,000 ps
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 200 ps
     - 2,000 ps

Each figure applies to inputs and outputs alike. ``rst_n`` and ``pwr_dir_good`` are asynchronous.
Their delay from the port to the first register of their synchronizer is held to 1,000 ps, without
clock latency, and they have no hold check. Head ``n`` has its pins on the north edge above slice
``n``, channel ``c`` on the south edge below slice ``c``, and every other port on the west edge.

The slice's budgets split each boundary between the top and the slice. The top's side takes 60% of
the cycle, which leaves the slice 400 ps of the 1.0 ns cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports of ``dir_slice``
     - ``slices_on``, ``slices_off``
     - ``scan_shift``
   * - every signal port, inputs and outputs
     - 600 ps
     - 6,000 ps


Reset and power-good
--------------------

``rst_n`` is asynchronous and active low. It resets the whole block through a two-register
synchronizer on ``clk_core``, which resets every register on both clocks. The slice reset is driven
by the top's power controller and needs nothing from you. Reset the host links and the AXI4-Lite
master together with ``rst_n``, because requests that the block had accepted get no answer after a
reset.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Signal
     - Minimum
     - Reason
   * - ``rst_n`` low
     - 4 ``clk_core`` cycles (4 ns)
     - The synchronizer's first register may miss the edge nearest each end of the pulse. Four
       cycles leave two edges that see it low, and two ``clk_core`` cycles hold one ``clk_cfg``
       edge.
   * - ``pwr_dir_good`` low
     - 2 ``clk_core`` cycles (2 ns)
     - A shorter low pulse may be missed by its two-register synchronizer.
   * - slice reset, held by the power controller
     - 16 ``clk_core`` cycles after synchronized power-good
     - The slice itself needs 1 cycle. The other cycles cover the rail's settling.
   * - slice clear, after the slice reset is released
     - 129 ``clk_core`` cycles to ``clear_done``
     - The clear walker writes one of 128 sets per cycle, starting one cycle after the release.

The interface specification gives the edge at which each port accepts its first transfer after
a reset.

Raise ``pwr_dir_good`` only while VDD_DIR is within its tolerance (0.63 V to 0.77 V, the UPF's on
state). ``pwr_dir_en`` is the regulator's enable. It comes from a ``clk_cfg`` register and is high
whenever ``scan_mode`` is high.


Power sequences
---------------

Software drives the sequences through ``PWR_CTRL`` (``rail_on``, reset value 0, and ``iso``, reset
value 1) and watches them in ``PWR_STATUS``. The power controller on ``clk_core`` follows these
bits and the synchronized power-good, and drives the slice reset and the two clamp groups from
registers. The status clamps cover ``clear_done``, ``idle`` and the ECC outputs. The traffic clamps
cover every other slice output. A closed clamp drives 0.

To power the slices up, follow these steps.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Step
     - Software
     - Block and regulator
   * - 1
     - sets ``PWR_CTRL.rail_on``
     - ``pwr_dir_en`` rises, and your regulator brings VDD_DIR up and raises ``pwr_dir_good``
   * - 2
     - waits until ``PWR_STATUS[7:4]`` reads all ones
     - After synchronized power-good the controller holds the slice reset for 16 cycles, then opens
       the status clamps and releases the reset. Each slice clears its directory and raises
       ``clear_done`` 129 cycles later.
   * - 3
     - clears ``PWR_CTRL.iso``
     - The traffic clamps open only once power-good and every ``clear_done`` are high, which
       ``PWR_STATUS[3]`` shows.
   * - 4
     - sets ``CTRL.shared_en``
     - Shared requests reach the slices.

To power them down, follow these steps.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Step
     - Software
     - Block and regulator
   * - 1
     - clears ``CTRL.shared_en`` once every host has released the shared region
     - Every new request is pooled.
   * - 2
     - waits until ``PWR_STATUS[11:8]`` reads all ones
     - Every slice is idle.
   * - 3
     - sets ``PWR_CTRL.iso``
     - Every clamp closes and the slice reset is asserted. With the rail still on, the status
       clamps open again and the slices clear once more.
   * - 4
     - clears ``PWR_CTRL.rail_on``
     - ``pwr_dir_en`` falls. At the second ``clk_core`` edge after the ``clk_cfg`` edge that
       lowered it, the status clamps close and the slice reset is asserted. Your regulator may
       then turn VDD_DIR off.

Two interlocks protect the sequence. A write that clears ``rail_on`` is ignored while ``iso`` reads
0, so software cannot turn the rail off before ``iso`` has closed the clamps. The traffic clamps do not open
on a cleared ``iso`` until power-good and all four ``clear_done`` bits are high, so no slice takes a
lookup before its directory is cleared. Your regulator must keep VDD_DIR within its tolerance for at
least 2 ns (2 ``clk_core`` cycles) after ``pwr_dir_en`` falls, so that the status clamps are closed
before the rail drops.

While the traffic clamps are closed, the top accepts every shared Req and RwD bound for the slices
and answers it with an error NDR, and discards every BIRsp for them, so pooled traffic keeps moving.

Power failure
~~~~~~~~~~~~~

If ``pwr_dir_good`` falls while the traffic clamps are open, the power controller closes every
clamp, asserts the slice reset, sets ``PWR_CTRL.iso`` and sets ``IRQ_STATUS[4]``, which raises ``irq`` when enabled. The clamps close
at the third ``clk_core`` edge after the fall, or at the fourth when the synchronizer's first
register misses the first edge, which is less than 4 ns after the fall. Until then an output of a
failing slice passes an open clamp and can put a false write command on a memory channel or a false
NDR or BISnp on a head port. Your regulator must therefore lower ``pwr_dir_good`` at least
4 ``clk_core`` cycles (4 ns) before VDD_DIR falls below 0.63 V, the lowest voltage at which the
slices are signed off.

To recover, software clears ``CTRL.shared_en`` and ``IRQ_STATUS[4]``, waits for power-good and
follows the power-up sequence from step 2, since ``rail_on`` is still 1. The slices' directories
are cleared, so every host must release the shared region before ``iso`` is cleared. A host
releases the shared region by dropping its clean copies and writing its dirty lines back with MemWr
once ``shared_en`` is 0, when the writes are pooled. It sends again any write-back that got the
error NDR. Up to two BISnpInv per head from before the failure can still reach hosts after the
recovery, and hosts may answer them, or any BISnpInv received before the failure, before 31 more
releases of the slice reset. The block tells these answers apart by the life in their BI tag and
discards them.


Power intent
------------

``dir_top.upf`` states the following intent.

- There are three supply ports and nets. VDD is on whenever the chip runs. VDD_DIR is switched by
  the board regulator, and the block has no power switch of its own. VSS is common to both.
- Both rails are on between 0.63 V and 0.77 V, 0.7 V nominal, so there are no level shifters.
- The top is in domain ``PD_TOP`` on VDD. The four slice instances are in domain ``PD_SLICE`` on
  VDD_DIR, and their VDD and VSS pins connect to VDD_DIR and VSS.
- Three power states are legal: ``slices_on`` and ``scan_shift`` with both rails on, and
  ``slices_off`` with VDD on and VDD_DIR off. VDD_DIR on with VDD off is not used.
- Every slice output is isolated in the parent on VDD, clamped to 0 while its group's enable
  (``status_clamp_open`` or ``traffic_clamp_open``) is low. The isolation cells are the AND2 cells
  that the RTL instantiates behind ``dir_clamp``, one a bit, and the UPF names each of them with
  the slice output bit that it isolates, so no new cell is inserted.
- Inputs of the slices need no isolation, because the top is on whenever the slices are.
- Nothing is retained. A slice's state is rebuilt by its reset and its directory clear.


Bumps
-----

The block's supply pins are its M9 straps, and it expects bumps on a grid of 50 um, in columns at
x = 14 + 50i um and lines at y = 25 + 50j um from the die's origin. That gives 13 columns and
4 lines on the die, 52 sites in all. Power and ground alternate in a checkerboard. A site whose
column and line numbers add up to an even number carries power, and the others carry VSS. A power
site over the slice row carries VDD_DIR, and one elsewhere carries VDD. The exception is every other
ground site on the row's lowest line (x = 164, 364 and 564 um at y = 25 um), which carries VDD,
because the M9 straps under it bring VDD to the top's cells south of the row, which no other strap
reaches. The layout writes the same sites to ``reports/bump_sites.tsv`` of the top's build folder.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x = 14
     - 64
     - 114
     - 164
     - 214
     - 264
     - 314
     - 364
     - 414
     - 464
     - 514
     - 564
     - 614
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 125
     - VDD
     - VSS
     - DIR
     - VSS
     - DIR
     - VSS
     - DIR
     - VSS
     - DIR
     - VSS
     - DIR
     - VSS
     - DIR
   * - 75
     - VSS
     - DIR
     - VSS
     - DIR
     - VSS
     - DIR
     - VSS
     - DIR
     - VSS
     - DIR
     - VSS
     - DIR
     - VSS
   * - 25
     - VDD
     - VSS
     - DIR
     - VDD
     - DIR
     - VSS
     - DIR
     - VDD
     - DIR
     - VSS
     - DIR
     - VDD
     - DIR

DIR stands for VDD_DIR. The rails have 18 VDD_DIR sites, all over the slice row, 11 VDD sites and
23 VSS sites.

Use pads at least 16 um across. The IR analysis of the top feeds each site through the M9 straps
under a 16 um square, at points 2 um apart (``scripts/bump_sources.py`` writes them from the
routed top into ``signoff/dir_top.sources.toml``, and ``make bump-sources`` holds that file to the
layout), so a smaller pad gives a higher drop than the one reported.

The static drop limit is 3% at 1.25 times peak power, which is 2.4% at peak. Of that, the top's
grid from bump to slice pin takes 1.6% and each slice's own grid 0.8%. Peak is four slices at one
lookup per cycle with every line shared by 16 hosts. The eleventh make signoff gives the following
drops at peak, all estimates. The slice's figures are its own grid, fed at its M6 pins.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Rail
     - Drop
     - Where
   * - VDD, top
     - 1.45%
     - at head buffer 2
   * - VDD_DIR, top
     - 1.20%
     - at ``u_slice0``
   * - VSS, top
     - 1.46%
     - in the north band beside head buffer 2
   * - VDD_DIR, slice's own grid
     - 0.64%
     - in the slice's west half, 53 um from its west edge
   * - VSS, slice's own grid
     - 0.67%
     - in the slice's west half, 53 um from its west edge

The power run of the same sign-off gives 498.7 mW for the block at peak, the slices' 109.2 mW each
included, also an estimate.


Write data
----------

The block carries no line data. The DRAM controller must pair the write data on the device's data
path with each MemWr command by host, tag and line. A host may reuse a tag once its request is
complete, and a shared MemWr's command can leave after its Cmp, so host and tag alone can give one
write's data to another line. A MemWr that gets an error NDR sends no memory command, so
your data path must drop its write data by the NDR. When the error NDR of a MemWr leaves
``head<n>_rsp``, discard the write data of that host and tag before any later command of the same
host and tag is paired. Otherwise the next write with that tag can take the stale data. The same
holds for any other RwD that carried data and got an error NDR.


Scan chains
-----------

Every register is an ASAP7 ``SDFH`` scan flip-flop. The block has 20 chains, shifted by
``scan_en`` while ``scan_mode`` is high. While ``scan_mode`` is high every clamp is open, so the
slice chains reach ``scan_out``, and ``pwr_dir_en`` is high whatever the registers hold. The slice
chains need VDD_DIR, so start shifting only after your regulator shows power-good. The lengths
below come from the scan check of the eleventh make signoff, the release 1.4 run, which shifted a
pattern through every chain of the routed netlists.

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 18 28

   * - Chain
     - Level
     - Clock
     - Length
     - Output
   * - 0, 1
     - ``dir_top``
     - ``clk_core``
     - 3,939 each
     - inverted
   * - 2
     - ``dir_top``
     - ``clk_core``
     - 3,940
     - not inverted
   * - 3
     - ``dir_top``
     - ``clk_cfg``
     - 162
     - not inverted
   * - ``4+4k`` to ``7+4k``
     - slice ``k``
     - ``clk_core``
     - 1,584 each
     - not inverted

The chains are stitched by location after the first global placement, each clock's chains of equal
length. Every chain keeps to one clock, so none needs a lockup latch, and none has one. A chain that
joined flops of both clocks would need a lockup latch where it passes from one clock to the other.

The ``SDFH`` cell has only an inverted output (QN), and its QN drives the next flop's scan input.
Each flop therefore passes its bit on inverted, and a chain inverts from ``scan_in`` to
``scan_out`` when it holds an odd number of flops. Along a chain the polarity of the stored bit
alternates from flop to flop, so your pattern tool must take each flop's polarity from the
netlists. Clock gates take ``scan_en`` as their test enable, so every register sees its clock
during shift.

No mode of the constraints times ``scan_en`` itself, since each holds it constant. Drive it against
``clk_core`` within the scan ports' budgets of the ``scan_shift`` constraints (at most 2,000 ps
and at least 0 ps outside, from ``clk_core``'s mean register arrival). Its paths into every scan
enable and clock gate test enable of both levels meet those budgets in flat timing at SS and FF,
with +8.8 ps of hold at FF and 5.9 ns of setup at SS (eleventh make signoff). The top puts a delay
cell in front of each slice's ``scan_en`` pin for that hold, since the slice's timing views carry
no check on the pin.


Spare cells
-----------

Both levels hold groups of spare cells for fixes in the metal layers alone. The specification's
section Spare cells gives the plan. Each group has a tie-low and a tie-high cell and a fixed mix of
RVT cells, and every spare has all its inputs on its group's tie nets and its outputs open. The
counts below are from the spare report (``make spares-slice`` and ``make spares-top``) of the
routed layouts, which also holds every register within 30 um of a spare flop and every logic cell
within 30 um of a spare gate.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14

   * - Kind
     - Cell
     - Per slice
     - In the top
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 80
     - 202
   * - ``and2``
     - ``AND2x2_ASAP7_75t_R``
     - 80
     - 202
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_R``
     - 80
     - none
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - none
     - 101
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_R``
     - 80
     - 202
   * - ``and3``
     - ``AND3x1_ASAP7_75t_R``
     - 40
     - none
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - none
     - 101
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 120
     - 202
   * - ``mux`` (AO22, 2:1 mux with an inverter)
     - ``AO22x1_ASAP7_75t_R``
     - 40
     - 101
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 80
     - 101
   * - ``bufx4``
     - ``BUFx4_ASAP7_75t_R``
     - 40
     - 101
   * - ``delay``
     - ``HB1xp67_ASAP7_75t_R``
     - 40
     - 101
   * - Total
     - 40 groups in a slice, 101 in the top
     - 680 (1.97%)
     - 1,414 (2.22%)

The share is of the level's logic cells, without fill, taps, tie cells, the clock tree and the
spares. A spare is named ``spare_g<NNN>_<kind>_<i>``, for example ``spare_g007_flop_0``, and its
group's tie cells ``spare_g<NNN>_tielo`` and ``spare_g<NNN>_tiehi`` drive the nets
``spare_g<NNN>_lo`` and ``spare_g<NNN>_hi``. The maps below are drawn from the routed DEFs by
``make spare-maps``, which writes both pictures.

.. figure:: spares_slice.png

   Spare groups of the slice, 40 groups among the logic around the four macro columns.

.. figure:: spares_top.png

   Spare groups of the top, 101 groups in the north band, the south strip and the west block. None
   stands over the slice row or in the channels between slices.

Follow these rules when you use a spare.

- The tie nets and the spare gates are dont_touch. Clear the flag on the tie net before you move a
  pin off it, or the database refuses the change (ODB-0372).
- To put a flop into service, move its ``CLK`` pin to the nearest leaf clock net of its domain
  that no clock gate drives, and its ``D`` pin to the new logic. Leave ``SE`` and ``SI`` on the
  tie-low net. The flop then joins no scan chain and has no scan coverage. It has no asynchronous
  reset, so build any reset into its ``D`` logic.
- A spare flop is unclocked until it is used, which the flow's constraint check accepts only while
  its clock pin is on its group's tie-low net.
- Leave an unused input of a used gate on the tie net that keeps the gate's function (high for an
  AND input, low for an OR input). Gate inputs start on the tie-high net.
- A top spare is on VDD and a slice spare on VDD_DIR. A top spare may take a slice output only
  after its clamp AND. A slice spare may drive a slice output, since the top's clamp follows it.
- Use the spares of the nearest group. The spare report judges the layout before any fix, and
  after one it lists each spare that the fix used as not free.


Metal-only ECO
--------------

A fix after the base layers are frozen is made by the ECO stage, which maps the changed logic onto
spare cells and reroutes only the nets that it touches. No cell is added, removed or moved, fill
included. You give it the change as a unified diff of the RTL. Make copies ``rtl/`` into the
level's ECO folder (``build/eco_slice`` or ``build/eco_top``), applies the diff there, synthesizes
the copy with the release's synthesis rule, and runs the stage on the release's routed database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What it does
   * - Survey
     - Times the release layout, and writes its netlist and every instance's place and master.
   * - Changed logic
     - Simulates the routed and the trial netlist from the same named sources (ports, register
       states, block and macro outputs, ``scan_en`` low). A register whose next state differs, an
       output or a macro input that differs, and any point that reads a new register is changed.
   * - Patch
     - For a changed register, first tries the routed next state combined with a small difference
       term, proved equal to the trial's by ABC. Otherwise it walks back from the point to nets that
       the routed netlist already has. The smaller patch is mapped onto the spare kinds.
   * - Spares
     - Gives each patch gate the nearest free spare of its kind near the pins it connects, within a
       reach of 60 um, and refuses, naming the gate, when none lies within it. A new register takes
       a spare flop, whose clock pin goes to the nearest leaf net of its clock that no clock gate
       drives.
   * - Route
     - Makes the connections, removes the wires of every touched net, and routes them again by
       incremental global and detailed routing. Placement, supplies, macros and routing markers are
       checked.
   * - Proof and record
     - Proves the ECO netlist equal to the trial's netlist, register by register, with
       ``scan_en`` low, writes the GDS, and writes ``record.txt``: spares used by kind, nets
       rerouted, layers changed, slack before and after, and run time.

Each level has a sign-off configuration for its ECO (``signoff/eco_slice.toml`` and
``signoff/eco_top.toml``). It includes the level's locked limits, names the trial's design file,
takes the trial's netlist as ``files.synth`` so that ``equiv`` proves the ECO netlist equal to the
changed RTL, and holds the base layers, pins and outline to the release's routed DEF in its
``[frozen]`` table. Run its logic, timing, layout and decks groups. The function group is left out,
since the locked testbench tests the released function. A directed testbench in the trial's folder
shows the change at work.

Two trials are kept in ``tests/cases``. ``make eco-slice`` and ``make eco-top`` apply them to the
release layout, and ``make eco-refuses`` shows the stage refusing a patch whose spares lie out of
reach. The trials are not released. A slice ECO changes the slice's layout only: build its views
and time the top with them before you release it, since the top's trials use the release slice.
