Clock insertion delay of the release layout
===========================================

This record breaks down the ``clk_core`` insertion delay of the release 1.0 layout (commit 4163f77)
at SS and FF. It also gives the clock cells of each level and the clock network's share of
sign-off's peak power. No layout was changed.

How the figures were made
-------------------------

``report_clock_breakdown`` (``flow/common/clock_report.tcl``) walks each clock's tree from its
port through buffers, inverters, clock gates and delay cells to the sinks. It reads every arrival
with ``report_arrival``, as ``report_clock_figures`` does. Each row gives the earliest early
value, the mean of the midway values and the latest late value. A padding chain is a run of two or
more buffers of fanout one that stand within 10 um of each other, or any hold buffer (``HB*``).
Buffers of fanout one that stand 12 um or more from the next, such as the root trunk's repeaters
98 to 130 um apart, are not counted as padding.

The proc ran in a session set up as the final stage is, on copies of the release's
``8_final.odb`` and ``8_final.spef`` of both levels and the slice views that the top reads, with
both corners loaded and at most 4 threads. In the same session ``report_clock_figures`` wrote a file
equal to the release's ``final_clock.txt`` at both levels, and the breakdown's register rows match
it::

   dir_slice  clk_core  slow   arrival  registers   6336    306.7    348.4    454.4
   dir_slice  clk_core  fast   arrival  registers   6336    161.2    184.8    247.5
   dir_top    clk_core  slow   arrival  registers  11633    705.0    791.4    858.1
   dir_top    clk_core  fast   arrival  registers  11633    395.9    430.5    480.5
   dir_top    clk_cfg   slow   arrival  registers    162    682.0    749.9    813.6
   dir_top    clk_cfg   fast   arrival  registers    162    346.2    380.2    411.1

The proc stopped as it should on two broken sessions. A clock defined on ``scan_en`` gave ``clock:
no_registers clocks no register, and its tree reaches 11409 other loads``. An arrival that read
``---`` at the root buffer gave ``clock: arrival of clk_core at clkbuf_0_clk_core/Y in slow reads
---:---``.

``clk_core`` from the top's port
--------------------------------

In each cell below, the mean of the midway arrivals comes first and the range from the earliest
early to the latest late arrival follows in parentheses, all in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - SS
     - FF
   * - port to root buffer output (``clkbuf_0_clk_core``, at the west edge)
     - 39.8 (36.8 to 42.8)
     - 19.5 (18.1 to 20.9)
   * - port to the end of the root trunk (levels 2 to 4, one repeater each)
     - 226.6 (213.0 to 240.2)
     - 130.2 (122.4 to 138.0)
   * - port to ``u_slice0/clk_core``
     - 396.5 (372.6 to 420.4)
     - 229.1 (215.3 to 243.0)
   * - port to ``u_slice1/clk_core`` (77 ps of it padding)
     - 364.8 (343.1 to 386.4)
     - 200.4 (188.5 to 212.4)
   * - port to ``u_slice2/clk_core``
     - 391.0 (367.6 to 414.4)
     - 222.2 (208.8 to 235.5)
   * - port to ``u_slice3/clk_core`` (78 ps of it padding)
     - 401.6 (378.0 to 425.1)
     - 237.6 (223.7 to 251.6)
   * - slice pin to the slice's registers (slice's own tree)
     - 348.4 (306.7 to 454.4)
     - 184.8 (161.2 to 247.5)
   * - slice pin to the slice's 16 SRAMs
     - 297.8 (266.9 to 338.0)
     - 156.6 (138.5 to 172.9)
   * - trunk to the north band, port to leaf cell input (10,862 registers)
     - 758.8 (688.4 to 825.8)
     - 412.0 (378.4 to 451.3)
   * - trunk to the south strip, port to leaf cell input (770 registers)
     - 720.0 (668.5 to 780.5)
     - 407.2 (377.0 to 442.1)
   * - leaf level, north band
     - 34.7 (18.5 to 54.5)
     - 18.6 (10.7 to 29.1)
   * - leaf level, south strip
     - 42.6 (20.9 to 58.7)
     - 22.5 (12.2 to 30.4)
   * - padding on the path, north band
     - 68.2 (0.0 to 248.9)
     - 34.9 (0.0 to 127.5)
   * - padding on the path, south strip
     - 43.7 (0.0 to 83.2)
     - 22.7 (0.0 to 43.3)
   * - registers, north band
     - 793.5 (720.9 to 858.1)
     - 430.6 (395.9 to 480.5)
   * - registers, south strip
     - 762.6 (705.0 to 819.6)
     - 429.7 (395.9 to 462.1)
   * - port to clock gate input (936 gates)
     - 765.6 (623.3 to 825.8)
     - 415.6 (358.2 to 448.7)
   * - clock gate, clock input to output
     - 25.0 (18.5 to 44.1)
     - 13.9 (10.2 to 20.9)
   * - clock gate output to register (5,276 registers)
     - 0.6 (0.0 to 109.9)
     - 0.5 (0.0 to 65.2)
   * - head buffer clock pins, ``wclk`` and ``rclk`` of all four
     - 808.3 (755.1 to 866.0)
     - 440.9 (411.4 to 469.1)

One ``clk_core`` register of the top stands west of the slice row and none east of it or between
the slices. A slice register therefore sits about 388 + 348 = 736 ps behind the port at SS. That is
an estimate from two levels. The release's flat timing gives ``clk_core`` latencies of 605.1 to
870.9 ps at SS over the sinks of both levels.

The top's registers are about 400 ps behind the slice pins because the tree builder balances the
slices by the latency of their timing view. Over its range of input slew, the slice view's
``max_clock_tree_path`` at SS is 420 to 495 ps and its ``min_clock_tree_path`` is 270 to 345 ps.
The top's tree is therefore 15 to 17 cells deep, where the slice pins are 7 cells below the port:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - SS mean (ps)
     - FF mean (ps)
   * - 1 (root)
     - 1
     - 39.8
     - 19.5
   * - 2, 3, 4 (root trunk)
     - 1 each
     - 96.6, 162.5, 226.6
     - 53.0, 94.1, 130.2
   * - 5, 6, 7 (7 ends at the slice pins)
     - 2, 5, 8
     - 297.0, 353.6, 396.3
     - 170.7, 203.3, 226.6
   * - 8 to 12
     - 5 to 11
     - 455.7 to 633.4
     - 259.8 to 351.1
   * - 13, 14
     - 25, 124
     - 693.7, 755.5
     - 379.0, 409.0
   * - 15, 16, 17
     - 1,198, 34, 200
     - 791.9, 748.1, 780.7
     - 429.5, 412.6, 430.3

Three readings of the final clock report need correcting:

- The slice pins sit at 343 to 425 ps at SS (mean 388), not near 445 ps. Subtracting the slice's
  mean register arrival from the top's gives 443 ps, but the balance is set by the view's latency
  instead of that mean.
- The head buffers are not clocked 460 ps apart. Their eight clock pins read midway arrivals of
  803.1 to 816.8 ps at SS. The report's ``macros`` row of the top, 343.1 to 866.0 ps, counts the
  four slice pins and the four ``rclk`` pins together, because ``wclk`` is not a register clock pin
  for ``all_registers``. Three of the four buffers have 227 to 235 ps of padding above them.
- ``clk_cfg``'s root delay, from the port to the root buffer's output, is 529.7 ps at SS (485.5 to
  573.8) and 256.9 ps at FF. Its registers sit at 749.9 ps.

Inside the slice
----------------

The slice's tree is 7 or 8 cells deep. It has no padding.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage, from the slice's port
     - SS
     - FF
   * - port to root buffer output
     - 40.7 (37.7 to 43.8)
     - 20.3 (18.9 to 21.7)
   * - outputs at levels 2, 3, 4, 5, 6 (means)
     - 101.4, 158.0, 217.1, 276.2, 317.6
     - 53.0, 80.4, 113.6, 144.9, 167.7
   * - port to clock gate input (940 gates)
     - 321.8 (251.3 to 450.3)
     - 170.8 (131.3 to 244.5)
   * - clock gate, clock input to output
     - 25.3 (12.5 to 38.3)
     - 13.5 (6.9 to 19.3)
   * - clock gate output to register (5,073 registers)
     - 0.8 (0.0 to 55.0)
     - 0.7 (0.0 to 32.4)
   * - port to leaf cell input, all 6,336 registers
     - 319.5 (282.9 to 407.1)
     - 169.2 (146.7 to 223.0)
   * - leaf level, all registers
     - 28.9 (12.5 to 53.0)
     - 15.6 (6.9 to 26.4)
   * - registers
     - 348.4 (306.7 to 454.4)
     - 184.8 (161.2 to 247.5)
   * - SRAM clock pins, 5 or 6 cells deep
     - 297.8 (266.9 to 338.0)
     - 156.6 (138.5 to 172.9)

Each of the upper levels costs 40 to 60 ps at SS. 29 of the clock gates drive no load. They are
originals that ``clone_parted_clock_gates`` left in place after it moved every one of their
registers to a copy. They cost 0.013 mW.

``clk_cfg`` of the top
----------------------

``clk_cfg`` is delayed by a padding chain of two BUFx2 and five HB4xp67 cells standing side by
side at the port. The chain takes 470.4 ps at SS (430.6 to 510.3) and 230.2 ps at FF (212.3 to
248.2). After it come the root buffer (529.7 ps at SS), four more levels to the 8 clock gates
(730.4 ps), and the registers (749.9 ps).

Clock cells
-----------

.. list-table::
   :header-rows: 1

   * - tree
     - buffers and inverters
     - clock gates
     - delay cells
     - all
     - registers by depth in cells
   * - slice, ``clk_core``
     - 478
     - 940
     - 0
     - 1,418
     - 6,124 at 7, 212 at 8
   * - top, ``clk_core``
     - 679
     - 936
     - 24, in 9 chains
     - 1,639
     - 9,710 at 15, 12 at 16, 1,911 at 17
   * - top, ``clk_cfg``
     - 29
     - 8
     - 7, in 1 chain
     - 44
     - 116 at 12, 46 at 13

The block holds 4 x 1,418 + 1,683 = 7,355 clock cells. At each level the cells that the walk
reached are the same instances, name for name, as sign-off's power report lists in its clock group.

Clock power
-----------

``scripts/clock_power.py`` adds up sign-off's power table for each instance (TT, on each level's
power workload) over the clock group of the power report. At both levels that sum equals sign-off's
``clock_power_mw``. The clock network counted here is the clock buffers, clock gates and delay cells
with their internal, switching and leakage power. The switching power of the clock nets, including
the charge of the registers' clock pins, is included, because it is booked to the driving cell. The
registers' own internal power on each clock edge is not included, because the table gives each
register's internal power as one figure. The level totals include sign-off's estimate of 3 mW for
each SRAM and head buffer, so the shares of them are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - clock network (mW)
     - clock gates
     - buffers and delay cells
     - level power (mW)
     - share
   * - slice
     - 4.876 (internal 2.206, switching 2.650, leakage 0.020)
     - 1.182
     - 3.694
     - 107.0
     - 4.56%
   * - top, own cells
     - 7.588 (internal 3.346, switching 4.212, leakage 0.030)
     - 1.029
     - 6.559, of which padding 0.101
     - 60.6 (488.7 less four slices of 107.0)
     - 12.52%
   * - block, top and four slices
     - 27.091
     - 
     - 
     - 488.7
     - 5.54%

The registers' internal power (3.581 mW in a slice and 9.069 mW in the top) bounds what their clock
pins add. With all of it counted as clock power, the shares would be 7.90% for the slice, 27.49%
for the top's own cells and 10.33% for the block.

The script stopped with ``clock_power: FAIL`` on each bad case in ``tests/cases/clock_power``: a
value that is not a number, a short row, a group log without its closing line, a listed instance
missing from the table, an unknown line, and a missing file.

What was not checked
--------------------

- The release layout's figures come from a session that read its final database and parasitics
  instead of filling and extracting again. It reproduced the final clock report exactly. The
  flow's final stage calls the proc for every later layout (``final_clock_breakdown.txt``).
- The 10 um reach for padding is a choice. Trunk repeaters closer than that would be counted as
  padding, and padding cells set farther apart would not.
- The flat arrival at the slices' registers was not measured. The 736 ps above is the sum of the
  two levels' own figures.
- Power comes from the TT corner alone, as sign-off reports it.
