Head buffer supply strap, trial run
===================================

The thinnest margin of the design was the VDD drop at head buffer 2: 10.68 mV (1.53%) against the
top's limit of 11.2 mV (1.6%) in the fourth ``make signoff``. The map and the current file of that
run show what sets it. The analysis takes each buffer's current at one point of its centre M5
strap (x 434.044 um, y 168.144 um for head buffer 2). From there the current runs along the
0.408 um strap and through its vias into six M6 straps, 1.4 to 1.7 mA each, whether the strap is
1 um or 10 um away, so the vias rather than the strap's length carry the drop. It then reaches the
M7 VDD strap 1.7 um east and the M8 mesh, which takes it east to the VDD bumps at x 458 to 470 um.
The cells beside the buffer read 6.1 to 6.8 mV, so about 4 mV of the 10.68 mV lie between the
point and the mesh. Head buffer 2 reads the most of the four because its nearest VDD bump is 30 um
away, while head buffer 1 stands under one (9.57 mV) and head buffer 3 is 10 um from one
(9.94 mV).

The bump sites and the outline are fixed, so the one change inside the frozen outline is the
buffer's own strap. The kit's M5 width table allows 0.792 um, which roughly doubles the vias at
each M6 crossing. The trial ran the top flow with ``buffer_m5_width`` 0.792 in a scratch clone
(the slice and the synthesis unchanged, 4 threads), then ``signoff run signoff/dir_top.toml --only
power,ir`` with its own output folder (1,347 s for ``ir``), then ``--only drc``.

.. list-table::
   :header-rows: 1

   * - figure
     - strap 0.408 um (fourth make signoff)
     - strap 0.792 um (trial)
   * - VDD drop, worst (head buffer 2)
     - 10.68 mV, 1.53%
     - 10.00 mV, 1.43%
   * - head buffers 0, 1, 3
     - 7.76, 9.57, 9.94 mV
     - 6.80, 8.81, 9.11 mV
   * - VDD_DIR drop
     - 1.18%
     - 1.18%
   * - VSS drop
     - 1.41%
     - 1.38%
   * - power at peak
     - 489.3 mW
     - 488.7 mW
   * - flow setup and hold, routed
     - +16.2 ps, +10.7 ps
     - +16.1 ps, +10.3 ps
   * - router violations
     - 0
     - 0

::

   VDD.log:Worstcase IR drop: 1.00e-02 V
   VDD.log:Percentage drop  : 1.43 %
   VSS.log:Percentage drop  : 1.38 %
   PASS  ir           3 of 3 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 3727 s
         note: the deck ran on 278 of the die's 1386 windows; --seed draws others

The margin at head buffer 2 grows from 0.07 to 0.17 points, and the wider straps take about five
M5 tracks over each buffer, which the north band's routing did not notice. The sampled DRC passed
on the trial layout. The change is taken into the flow. Timing, clocks, LVS, the benches and the
other checks were not run on this layout; the next whole sign-off judges them.
