ECO trials, release 1.2
=======================

Each level's trial change was applied by the ECO stage to the release 1.2 layout, in the ninth
make signoff's build, and judged by ``signoff run`` on the trial's own configuration
(``signoff/eco_slice.toml``, ``signoff/eco_top.toml``) with the logic, timing, layout and decks
groups. The function group was left out, since the locked testbench tests the released function.
The trials are not released.

The changes, kept in ``tests/cases`` with their purpose beside them:

- Top: a sticky ``address_error`` register on ``clk_cfg``, set by an AXI access outside the map
  and cleared by writing one to ``IRQ_STATUS[5]``, where it is read. One register and a few gates,
  in the register block.
- Slice: ``ecc_corrected`` is no longer raised by a lookup that also meets an uncorrectable word.
  One gate, in the lookup stage.

Each trial's directed testbench (``make eco-bench-top``, ``make eco-bench-slice``, in Verilator)
passes on the patched RTL and fails on the frozen RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice trial
     - Top trial
   * - changed points, new registers
     - 1, none
     - 2, ``u_config.address_error``
   * - patch
     - walk, 1 cell
     - rectification of ``axi_rdata[5]``'s next state (20 cells against 43 for the walk)
   * - spares used by kind
     - AND2 1
     - AND2 8, AO21 5, BUFx4 4, INV 4, NOR2 3, SDFH flop 1 (25)
   * - new flop's clock
     -
     - ``clknet_leaf_14_clk_cfg``, 7.4 um of wire added; 501.2 ps at SS, 339.1 ps at FF
   * - nets rerouted (of them moved by the router)
     - 8 (3)
     - 56 (0)
   * - layers changed
     - M1 to M5
     - M1 to M7 (M6 on 7 nets, M7 on 3)
   * - longest patch wire
     - 39.0 um
     - 139.2 um, driven by a BUFx4 spare
   * - cells moved or added, routing markers
     - 0, 0
     - 0, 0
   * - setup at SS before and after, the stage's own timing (ps)
     - +25.9, +25.9
     - +21.0, +20.9
   * - hold at FF before and after, the stage's own timing (ps)
     - +12.7, +12.7
     - +11.9, +11.9
   * - the stage's proof of the ECO netlist against the trial's netlist
     - PASS in 39 s
     - PASS in 39 s
   * - run time: patch script, layout session
     - 16.6 s, 24 s
     - 30.2 s, 53 s
   * - sign-off, logic, timing, layout and decks groups
     - 22 checks passed, antenna not applicable; setup +28.6 ps, hold +12.5 ps (release +28.6, +12.5)
     - 22 checks passed, antenna not applicable; setup +30.9 ps, hold +11.9 ps (release +30.6, +11.9)

The stage times its sessions on the router's own extraction, which reads the top about 10 ps worse
than sign-off's (release layout: +21.0 ps against sign-off's +30.6 ps). Its before and after
figures therefore compare with each other, not with sign-off's.

Not checked
-----------

The trials change no port, cross no slice row, and need no hold repair, so those parts of the
stage are not exercised (review rows ER-4, ER-5, ER-8). The project's clamp, UPF and scan checks
were not run on the ECO netlists (row ER-6). The slice trial's views were not built, and the top
was not timed with them (row ER-7).
