Top timing, flow against sign-off
=================================

On the routed top of release 1.0 the flow's final stage and the flat timing read a setup WNS of
+16.1 ps at SS, and sign-off read +31.2 ps. Nothing was rebuilt. The flow's and sign-off's reports
of that build were read, and OpenROAD 26Q2 sessions of our own timed the same layout (sign-off's
exported database) in scratch folders, one or two at a time on four threads:

- A sign-off session (sign-off's Liberty files and SPEF, one corner, constraints read after the
  parasitics) reproduced each of sign-off's 26,025 setup slacks at SS and 26,023 hold slacks at FF
  to within 0.001 ps.
- A flow session (the kit's Liberty files, slow and fast corners, the flow's ``8_final.spef``, the
  constraints read before the parasitics as ``final.tcl`` reads them) reproduced the flow's worst
  setup paths, +16.0, +21.3 and +22.7 ps against +16.1, +21.3 and +22.7 ps.
- Sessions between these two changed one thing at a time, and one more extracted the layout with
  the kit's rules.

The two timers do not report the same worst path. Both paths are in ``slices_on``, and
``slices_off`` gives the same ones.

.. list-table::
   :header-rows: 1

   * - path (setup, SS)
     - flow (ps)
     - sign-off (ps)
   * - ``u_config.write_address[3]`` (``clk_cfg``) to ``u_status.irq_clear_held[2]``, the flow's worst
     - +16.1
     - +43.9
   * - ``head2_birsp_data[17]`` to ``g_head[2].u_ingress.u_birsp_queue.count[1]``, sign-off's worst
     - +21.3
     - +31.2

Cause
-----

The flow's worst path differs only in its parasitics. Timed in the sign-off session with the flow's
SPEF it reads +16.0 ps. Both timers apply the same derates (0.95 and 1.05 on every cell and net
delay, clock and data, and 0.90 and 1.10 on the head buffers' cells), and neither has a common clock
path to remove, since ``clk_cfg`` and ``clk_core`` enter at ports of their own. Of the 27.8 ps,
21.6 ps is the capture clock, which arrives later on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - part of the flow's worst path
     - flow (ps)
     - sign-off (ps)
     - sign-off's slack gain (ps)
   * - launch clock at ``write_address[3]/CLK``
     - 812.0
     - 811.9
     - +0.1
   * - data path
     - 807.7
     - 801.3
     - +6.4
   * - capture clock at ``irq_clear_held[2]/CLK``
     - 728.5
     - 750.1
     - +21.6
   * - of which ``clkbuf_2_0_0``, ``clkbuf_3_0_0``, ``clkbuf_4_0_0``, ``clkbuf_5_0__f``
     - 246.5
     - 267.9
     - +21.4
   * - uncertainty, setup time
     - 92.7
     - 93.0
     - -0.3
   * - slack
     - +16.1
     - +43.9
     - +27.8

These are the long trunk nets of ``clk_core``. Sign-off's SPEF gives them more capacitance
(``clknet_2_0_0_clk_core`` 15.24 fF against 13.49, ``clknet_3_0_0_clk_core`` 32.03 against 29.70),
while their resistance agrees within 1% and includes the vias in both. An OpenROAD extraction of our
own, with the same kit rules that the flow's extraction names, reproduced sign-off's capacitances
net for net. The difference is therefore the layout tool's own extraction. Over the whole top it has
8.8% more capacitance than sign-off's and 29% less coupling capacitance, and the mean ``clk_core``
arrival at the registers is 791.4 ps on it against 809.5 ps on sign-off's.

Sign-off's worst path enters at a port whose budget counts from a reference register. The
constraints pick the register that is nearest the mean clock arrival when they are read, and
``final.tcl`` reads them before it extracts, so the flow picks from a tree without wires. Its
register (``g_head[3].u_ingress.g_rwd_queue[2].u_queue.g_ring.entry[2][30]``, the one an OpenROAD
session picks at that point, whose arrivals match every port path of the flow's report) sits
7.2 ps after the mean once the flow's own parasitics are read. Step by step:

.. list-table::
   :header-rows: 1

   * - session
     - reference arrival, late (ps)
     - capture clock (ps)
     - data path (ps)
     - slack (ps)
   * - sign-off
     - 861.2
     - 761.0
     - 356.9
     - +31.2
   * - the flow's SPEF, one corner, constraints after the parasitics
     - 842.5
     - 744.6
     - 361.0
     - +30.0
   * - both corners loaded
     - 841.9
     - 744.6
     - 361.0
     - +30.6
   * - constraints read before the parasitics (the flow)
     - 851.2
     - 744.6
     - 361.0
     - +21.3

Parasitics thus cost the flow 1.3 ps on this path, the corner set gains it 0.6 ps, and the early
choice of register costs it 9.3 ps. Neither timer removes clock reconvergence pessimism between the
reference register and the capture register, although they share the trunk as far as
``clkbuf_7_1_0_clk_core`` (58.2 ps of late minus early there in sign-off), because the input delay
is not a clock path. The slice's Liberty view is the same file in both, and sign-off's copies of the
sequential libraries (without the clock gates' ``when`` conditions) changed neither path.

The flat timing runs in the layout tool on the flow's ``8_final.spef`` and reports the flow's
worst path at +16.1 ps, so it agrees with the flow by construction. Its "top's own" column is read
from the flow's ``final_figures.txt``.

Where the flow is optimistic
----------------------------

Over the top's 25,386 endpoints other than output ports, the flow is pessimistic against sign-off
by a median of 10.6 ps where sign-off reads below 60 ps. It is optimistic on paths launched in a
slice, because sign-off's parasitics delay the clock to the slices' clock pins more than to the top's
registers (slice 3's pin 455.9 ps against 425.0, the capture at head 0 763.8 against 747.1).

.. list-table::
   :header-rows: 1

   * - check
     - path
     - flow (ps)
     - sign-off (ps)
     - flow optimistic by (ps)
   * - top setup, SS
     - ``u_slice0/birsp_ready`` to ``g_head[1].u_ingress.u_birsp_queue.g_shift.entry[1][1]``
     - +42.6 (flat +43.1)
     - +33.7
     - 8.9
   * - top setup, SS
     - ``u_slice3/req_ready`` to ``g_head[0].u_ingress.head_entry[2][21]``
     - +95.6
     - +78.5
     - 17.2
   * - top setup, SS
     - most optimistic endpoint below 150 ps (``u_slice3/req_ready``)
     - +129.5
     - +105.8
     - 23.7
   * - top hold, FF
     - ``g_head[2].u_ingress.req_port_flit[38]`` to ``[37]/SI``, worst in both
     - +10.3
     - +10.2
     - 0.1
   * - top hold, FF
     - the flow's ten reported hold paths
     - +10.3 to +17.3
     - +10.2 to +17.0
     - 0.0 to 0.8
   * - slice setup, SS
     - ``rsp_ready`` to ``clockgate$_828/ENA``, sign-off's worst
     - +23.2
     - +18.8
     - 4.4
   * - slice setup, SS
     - other input port paths of the flow's 25 worst
     - +21.2 to +34.8
     - +19.1 to +32.0
     - 0.9 to 5.7
   * - slice hold, FF
     - worst
     - +10.3
     - +10.2
     - 0.1

The flow's figures for the three slice-launched paths come from the flow session, since the flow's
report lists only its 25 worst path groups, and the flat timing reads the first of them at +43.1 ps
in the layout tool. Below 60 ps of sign-off slack two top endpoints are optimistic in the flow (8.9
ps), below 100 ps 42 (up to 19.7 ps) and below 150 ps 630 (up to 23.7 ps). At the slice, the
register paths are 4.6 to 22.8 ps pessimistic in the flow, and its port paths move with the register
that the constraints pick: on ``rwd_valid`` to ``u_input.s0_lookup[76]`` the flow's reference
register arrives at 365.5 ps, sign-off's at 369.2 ps, and the register nearest the mean of the
flow's own parasitics at 375.1 ps, which would make the flow read +11.8 ps against sign-off's +19.2.

Output ports go the other way. The layout tool takes a reference register's early arrival for the
capture of an output in a setup check, and OpenROAD takes its late arrival. On ``scan_out[3]`` the
flow reads +28.0 ps (1,000 + 746.1 - 60 - 200 - 1,458.1 ps) and sign-off +134.6 ps (1,000 + 861.2 -
60 - 200 - 1,466.6 ps). On a top output the flow is therefore more pessimistic by about the
reference register's spread between late and early arrival, 105 ps.

Margins
-------

``routed_setup_margin`` (15 ps at both levels) covers the largest optimism seen where sign-off reads
below 60 ps (8.9 ps at the top, 5.7 ps at the slice), so on this build the margin held. It does not
bound the slice-to-top paths, which are up to 23.7 ps optimistic, and its comment's reason (slice
port paths about 10 ps worse in sign-off) does not hold on this build. The two causes can be removed
instead of covered. Read the constraints again after the parasitics in ``final.tcl`` and before the
repair on routed wires, so that the port budgets count from the same register as sign-off's, and
time the final stage on an extraction whose capacitance matches sign-off's. ``hold_margin`` (10 ps)
is far above the flow's hold optimism of at most 0.8 ps.

Not checked
-----------

The layout tool was not run. Its fast corner was not reproduced in OpenROAD (the mean ``clk_core``
arrival at FF reads 423.2 ps there against the flow's 430.5 ps on the same SPEF), so the hold
comparison rests on the flow's ten reported paths and not on every endpoint. That the layout tool
takes the early arrival at an output's reference register is read from the figures, which it matches
to 0.1 ps. The slice flow's reference register could not be reproduced in OpenROAD. The TT corner,
``setup_margin`` before routing, and why the layout tool's extraction gives other capacitances than
OpenROAD's from the same rules were not examined. The flow times ``slices_on`` alone, so the other
modes were compared through the flat timing only (``scan_shift`` +838.7 ps against sign-off's +842.0
ps).
