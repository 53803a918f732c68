Scan enable timing, first run
=============================

Review row CR-6 found that no mode times ``scan_en``: the functional modes hold it at 0 and
``scan_shift`` at 1, so neither sign-off nor the flow ever times the clock gates' test enables or
the flops' scan enables, which the tester switches against ``clk_core`` with the scan ports'
budgets (the ``scan_shift`` constraints: 2,000 ps outside at most and 0 ps at least, against
``clk_core``'s mean register arrival).

The run
-------

``make flat-timing-scan-enable`` runs flat timing across the top and its four slices (both routed
netlists and the flow's parasitics, ``read_spef -path`` for each slice) with the top's hand-off
constraints of ``scan_shift`` at SS and at FF, after lifting ``scan_en``'s case analysis
(``FLAT_FREE=scan_en`` in ``scripts/flat_timing.tcl``; a name that is no port, or a port that the
constraints hold at no value, stops the session). Every path of that view is judged, the ones
from ``scan_en`` among them. ``scripts/free_port_timing.py`` gives the verdict: every report
present and parsed, no loaded driver without parasitics, at least one endpoint reached from the
port, no negative slack. ``make flat-timing-scan-enable-fails`` shows it failing on five bad
report sets (``tests/cases/free_port_timing``).

Before: the release 1.1 candidate layout
----------------------------------------

On the build of the sixth ``make signoff`` (commit d561848's layout), with the hand-off
constraints of commit 2cc02ef::

   corner check paths                      count  wns_ps
   SS     setup whole design               127722   832.5
   SS     setup from scan_en                   10  5891.1
   FF     hold  whole design               127722   -10.2
   FF     hold  from scan_en                   10   -10.2
   free port timing: FAIL, 2 faults

One endpoint fails: the test enable of ``clockgate$_8``, a ``clk_cfg`` clock gate near the west
edge, where ``scan_en`` enters. At FF the data leaves the reference register's clock arrival
(333.5 ps) and reaches the pin 4.1 ps later, at 337.6 ps, while the gate's ``clk_cfg`` arrives at
345.6 ps; with 8 ps of uncertainty and 5.7 ps of hold the pin needs 347.9 ps. The next endpoints
from ``scan_en`` had +32.8 ps (a scan enable in ``g_channel[0].u_merge``) and more. The budget is
set against ``clk_core``'s mean arrival, and the gate sits on ``clk_cfg``'s tree, 12 ps later at
FF, with no cell between the port's first buffer and its pin.

The flow's own view at global routing, with the case analysis lifted, read the same pin at
-34.7 ps and every other of the 12,743 pins that ``scan_en`` reaches through its 1,383 buffers at
+21.1 ps or more. No stage had repaired it, since every constraint set that the flow reads holds
``scan_en`` constant.

The repair
----------

The top's clock tree stage now ends its hold repair with ``repair_enable_hold``
(flow/common/scan.tcl): with ``scan_en``'s case analysis lifted, each pin that the port reaches
through its buffer tree with hold slack under the hold margin (10 ps) gets ``HB4xp67`` delay
cells in front of it, one at a time, each kept from later repair; the constraints are then read
again. In the functional modes the cells sit on a constant net, so no functional path changes.
The flow's log of the stage::

   scan: clockgate$_8/SE hold slack -54.7 ps, -0.3 ps after cell 1
   scan: clockgate$_8/SE hold slack -0.3 ps, 47.5 ps after cell 2
   scan: scan_en reaches 12743 pins; 2 delay cells for hold

After, on the working build (commit bb81854's flow, the same hand-off constraints as before)::

   corner check paths                      count  wns_ps
   SS     setup whole design               127722   833.4
   SS     setup from scan_en                   10  5896.9
   FF     hold  whole design               127722    10.6
   FF     hold  from scan_en                   10    20.2
   free port timing: PASS, scan_en timed at SS FF with no negative slack

``clockgate$_8/SE`` now has +40.1 ps; the worst pin from ``scan_en`` is a scan enable in
``g_channel[0].u_merge`` at +20.2 ps. The flow's final figures of the top moved from setup
+17.8 ps and hold +11.6 ps to +16.9 ps and +11.7 ps at SS and FF, since the two cells shift the
placement that the later stages start from.

Sign-off's ``slack`` alone on that working build (``signoff run signoff/dir_top.toml --only slack
-j 4`` into a folder of its own) passed 54 of 54 items: setup at SS +13.0 ps in ``slices_on``
(+6.5 ps on the candidate layout), +20.7 ps in ``slices_off`` and +832.6 ps in ``scan_shift``;
hold +11.6 ps at FF in every mode (+11.6 ps before). The top's worst setup path is now
``u_slice1/birsp_ready`` into ``g_head[0].u_ingress``; the gain comes from the changed placement
that the later repairs start from, not from the two cells, which sit on a net that is constant in
``slices_on``.

In the release run
------------------

The eighth ``make signoff`` (commit b7727ab, clean clone) ran ``make flat-timing-scan-enable`` and
its failing cases as a step, on hand-off constraints that name sign-off's reference registers::

   corner check paths                      count  wns_ps
   SS     setup whole design               127722   833.4
   SS     setup from scan_en                   10  5897.2
   FF     hold  whole design               127722    10.6
   FF     hold  from scan_en                   10    30.1
   free port timing: PASS, scan_en timed at SS FF with no negative slack

Sign-off's reference register for ``clk_core`` at FF has its clock at 332.8 ps, 9.8 ps after the
register that the working build's files named, so every hold figure from ``scan_en`` reads 9.8 ps
higher. Sign-off itself still holds ``scan_en`` constant in every mode.
