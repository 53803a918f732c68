Flat timing across the hierarchy, first run
===========================================

``make flat-timing`` linked the top's final netlist with the slice's, read the top's SPEF and each
slice's SPEF under its instance (``read_spef -path``), and timed every mode at SS (setup) and FF
(hold), one corner a session. It ran on the layouts of the flow of commit 47a0a84 (slice) and
6d33c8d (top), six sessions of about 20 s each. Every loaded driver had parasitics.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - flat WNS (ps)
     - into the slices (ps)
     - out of the slices (ps)
     - top's own (ps)
     - slice's own (ps)
   * - slices_on
     - SS
     - setup
     - +16.4
     - +143.2
     - +59.0
     - +15.7
     - +16.4
   * - slices_on
     - FF
     - hold
     - +10.0
     - +27.3
     - +29.8
     - +11.6
     - +10.0
   * - slices_off
     - SS
     - setup
     - +16.4
     - +143.2
     - none (clamps closed)
     -
     -
   * - slices_off
     - FF
     - hold
     - +10.0
     - +27.3
     - none (clamps closed)
     -
     -
   * - scan_shift
     - SS
     - setup
     - +837.9
     - +7347.0
     - +7267.1
     -
     -
   * - scan_shift
     - FF
     - hold
     - +10.0
     - +27.3
     - +29.8
     -
     -

TNS is 0 in every session. The worst setup and hold paths lie inside the slices and match the
slice's own timing. Register-to-register paths across the slice boundary agree with the top's own
timing by the slice's Liberty views to within 0.6 ps. Port paths do not compare: the constraints
take port budgets from the register nearest the tree's mean arrival, and with the slices'
registers in the design that register changes (arrival 738.9 ps flat against 773.5 ps at the top
alone), so input paths gain about 35 ps flat and output paths lose about as much.

The flat sessions also report the clock trees over both levels. In ``slices_on`` at SS,
``clk_core`` arrives between 570.2 and 791.7 ps, the spread being between the slices' SRAM clock
pins and the head buffers' read clocks, and ``clk_cfg`` between 634.3 and 757.6 ps.
