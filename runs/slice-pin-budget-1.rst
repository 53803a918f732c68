Slice pin paths held to their budget
====================================

The specification (Slice port budgets) gives the top's side of each path through a slice pin at
most 600 ps of the cycle and excuses only the ready outputs. Release 1.2 had eight paths over, by
2 to 31 ps, all ready outputs and one response bit, the worst ``u_slice3/rwd_ready`` at 631.1 ps.
Release 1.3 had eleven, by 0.2 to 71 ps, ready and valid outputs and two response bits. This
record gives why, and what the flow now does.

What was read
-------------

The top's final report of slice pin paths (``reports/final_block_paths.tsv``) of release 1.2 and
release 1.3 (ninth and tenth make signoff builds), their netlists, the release 1.3 paths in full
(see record "Timing correlation: inputs that switch together"), and the global-route reports of
the trial layouts below.

Why release 1.3's paths grew
----------------------------

- The top's registers are clocked from a tree balanced against the slices' trunk; the slices'
  clock pins sit at about 330 ps at SS and the top's registers about 200 ps later. Release 1.3's
  185 new registers gave a tree about 50 ps later (mean 570 ps at SS, release 1.2 521 ps), and
  the slices' pins stayed where they were. Every path from a slice output to a top register
  gained that time as slack, so nothing in the flow asked the top's side to stay short: the
  repair stages work on slack alone, and the 600 ps budget was only reported.
- The BIRsp queue of each head's ingress now keeps the whole BI tag, life included: head 0's
  queue holds 28 entry flops where release 1.2 held 18. Each slice's ``birsp_ready`` drives
  those queues' shift enables, so its nets carry more load; ``u_slice3/birsp_ready`` and
  ``u_slice2/birsp_ready`` went from under 606 ps to 671 and 669 ps.
- The report measured only the worst-slack path through each pin. A longer path to a register
  clocked later had more slack and went unseen: on the release 1.3 layout ``u_slice0/rwd_ready``
  read 640.9 ps for a longest path of 658.5 ps.

What the flow now does
----------------------

- The clock tree, global route and route stages bound every path from a slice output to a top
  register by a path delay that counts no clock latency: the slice's own delay to its pin, taken
  on the stage's wires, plus 600 ps (630 ps for the ready outputs, release 1.2's worst figure
  rounded down), plus the stage's setup margin (``budget_block_outputs``,
  ``flow/common/block_paths.tcl``). The library setup time of the capturing register comes off
  that bound, so the repair aims the top's side some 20 to 30 ps under it. Outputs whose paths
  end at ports (the scan outputs) keep their port budgets. The final stage reads the constraints
  without these bounds, as sign-off does.
- The final report gives, for each pin, the longest top side over all its paths; an input's top
  side now counts from the launching register's clock pin, clock to output included.

Trials (working build, 26 December):

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route, before its repair
     - Result
   * - bounds from placement on (computed on the unplaced netlist)
     - not read
     - global route worst -110.8 ps after repair, the heads' ingress paths -57.5 ps; stopped
   * - bounds from placement on (computed after the first placement)
     - worst -549.0 ps, 3,851 endpoints failing
     - the repair was taken back for the hold it cost; worst -537.5 ps; stopped
   * - bounds from the clock tree on (kept)
     - as release 1.3 (2,194 endpoints before repair there)
     - global route worst -3.4 ps with the bounds, routed and final as below

Bounded at placement, the paths pulled the heads' ingress logic toward the slices, and the
ingress paths from the host ports broke. From the clock tree on, the bounds move no cell far.

Results
-------

Longest top side through each pin, final report at SS. Release 1.3 re-measured by the new report
on its own layout, with the new timer setting.

.. list-table::
   :header-rows: 1

   * - Pin
     - release 1.3
     - this layout
   * - ``u_slice3/birsp_ready``
     - 679.1 ps
     - 594.1 ps
   * - ``u_slice2/birsp_ready``
     - 669.0
     - 550.1
   * - ``u_slice0/rwd_ready``
     - 658.5
     - 548.0
   * - ``u_slice0/birsp_ready``
     - 633.3
     - 546.2
   * - ``u_slice3/req_ready``
     - 627.7
     - 568.7
   * - ``u_slice0/req_ready``
     - 627.1
     - 569.7
   * - ``u_slice1/req_ready``
     - 618.8
     - 579.6
   * - ``u_slice1/rsp_valid``
     - 600.5
     - 483.3
   * - worst valid or data output
     - 600.5 (``u_slice1/rsp_valid``)
     - 552.9 (``u_slice2/mem_req_valid``)
   * - worst input
     - 436.4 (old measure, clock to output left out)
     - 527.4 (``u_slice3/req_data[29]``)
   * - paths over 600 ps
     - 10
     - 0

Cost, flow figures against release 1.3: 67,411 cells (+1,570), 9,910.2 um2 of cell area (+1.5%),
setup +30.0 ps and hold +11.1 ps in the flow's final report. Sign-off figures of the released
layout are in record "make signoff, eleventh run from a clean clone".
