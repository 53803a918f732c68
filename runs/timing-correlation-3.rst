Timing correlation: inputs that switch together
===============================================

On the release 1.3 layout ``make timing-correlation`` failed at the top: three of the 20 worst
setup endpoints, ``g_channel[0].u_link.slice_rwd_data[13]``, ``[15]`` and ``[33]`` (data registers
of slice 0's RwD crossbar), read 5.9, 6.0 and 10.6 ps worse in the flow than in sign-off. Every
other endpoint lay within 0.5 ps. This record traces the cause, and a second difference that the
first mend brought out.

What was run
------------

- The release 1.3 top (tenth make signoff's build) timed at SS in two sessions of our own: one in
  the layout tool with the flow's final-stage settings and the flow's SPEF, one in OpenROAD with
  sign-off's Liberty, database, SPEF and constraints as its timing folder lists them. Both
  reported the path to ``slice_rwd_data[33]`` in full, and ``report_dcalc`` on its cells.
- The layout of this change (working build), timed by ``signoff run --only slack`` at both levels
  (``--out`` of their own), and its endpoint slacks compared with ``scripts/timing_correlation.py``
  and, for every endpoint, by a one-off comparison of the two tables.

Cause 1: gate inputs that switch together
-----------------------------------------

The two reports of ``u_slice0/rwd_ready`` to ``slice_rwd_data[33]`` agree to 0.3 ps at every
point but the last cell, ``_57301_`` (``AO32x1_ASAP7_75t_L``), arc A2 rise to Y rise: 47.42 ps in
the flow, 37.36 ps in sign-off, with the same input slew (104.2 ps) and load (0.67 fF).
``report_dcalc`` shows the same table value (35.5 ps) in both, and in the flow a further line
"Inputs that switch together: delay 9.571". ``rwd_ready`` reaches two inputs of that gate, and the
layout tool by default times inputs of a gate that carry one signal as switching together;
sign-off's timer times them one by one. The other two endpoints end in gates of the same kind.

Mend: every layout session sets the layout tool's timer to take such inputs one by one
(``tools/timing.tcl``, sourced by ``flow/common/setup.tcl``). The repair stages then aim at what
sign-off reads.

Cause 2: output delays counted from a reference register
---------------------------------------------------------

On the layout made with that setting, every register endpoint agreed within 0.8 ps, but
``scan_out[16]`` entered the flow's 20 worst at 34.0 ps, where sign-off reads 105.1 ps, and the
script reported it as missing from sign-off. Two things differ:

- The port budgets count from the register nearest the mean clock arrival
  (``at_mean_arrival``), over the corners loaded. Sign-off loads one corner a session; the
  flow's final stage loaded SS and FF, and chose ``g_head[0].u_ingress.req_port_flit[18]``, where
  sign-off's SS session chose ``g_channel[0].u_merge.u_pooled_queue.g_ring.head_entry[56]``.
- For an output delay, the layout tool's timer takes the reference register's clock arrival of
  the other side from the check (early, 525.4 ps, for setup) with a reconvergence credit of 7.0
  ps; sign-off's timer takes the arrival of the check's own side (late, 603.9 ps) with none. A
  session of ours with SS alone loaded and the same reference reproduced sign-off's required time
  to 0.1 ps once the arrival was taken so. All output ports read 27 to 71 ps pessimistic in the
  flow, setup and hold; input ports agreed to 0.1 ps.

Mend: ``flow/common/endpoints.tcl`` writes the flow's endpoint slacks in two sessions after the
final stage, setup at SS and hold at FF, each with one corner loaded, and sets every output delay
that has a reference register again against the ideal clock edge less that register's arrival of
the check's side. ``scripts/timing_correlation.py`` now also reads sign-off's rows for paths that
end at output ports ("output setup", "output hold"), which it had passed over; its good case holds
such a port, which the old script fails, and a new case must fail.

Results
-------

Working build of this change, sign-off ``--only slack`` of the same layout:

.. list-table::
   :header-rows: 1

   * - Level
     - 20 worst setup (SS)
     - 20 worst hold (FF)
     - Every endpoint
     - Worst paths
   * - ``dir_slice``
     - within 0.34 ps
     - within 0.01 ps
     - setup within 1.21 ps over 14,825 endpoints, hold within 0.89 ps
     - the same at setup and at hold
   * - ``dir_top``
     - within 0.59 ps
     - within 0.02 ps
     - setup within 0.81 ps over 26,423 endpoints (``scan_out[11]``), hold within 1.99 ps over
       26,421 (``clockgate$_9/ENA``)
     - the same at setup and at hold

Release 1.3, for comparison: slice within 3.1 ps, top three endpoints 5.9 to 10.6 ps over.
The release run's ``make timing-correlation`` is in record "make signoff, eleventh run from a
clean clone".
