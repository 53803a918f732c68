Flat timing on the wider head buffer straps
===========================================

What failed
-----------

The release ``make signoff`` of commit ae9bbf2 (the first on the top with the wider head buffer
straps) ran on a fresh clone. Its two sign-off steps stopped at once, because sign-off refuses
``--record`` together with ``--release``, and ``make flat-timing`` then failed on the new layout::

   flat timing: fault: slices_on at SS: setup slack -13.1 ps, TNS -13.1 ps, 1 violating endpoints
   flat timing: fault: slices_off at SS: setup slack -13.1 ps, TNS -13.1 ps, 1 violating endpoints
   flat timing: FAIL (2 faults)

The path runs from ``u_config.axi_rdata[28]`` (clocked by ``clk_cfg``), the last register of the
top's ``clk_cfg`` scan chain, to the output port ``scan_out[3]``, which the functional modes give a
budget of 200 ps against ``clk_core``. The layout differs from the fourth run's, and the flow's
hold repair put seven buffers on this path where it had put four (counted in both final netlists).

Cause
-----

Every port budget stands against a reference register that the constraints pick from the mean
clock arrival of the registers they see. In the top's sign-off, and in the flow, these are the top's
own registers, since the slices are timed by their views. The flat session links the slices' own
netlists, so the mean there takes in every register of the slices too, and the register picked was
``g_channel[2].u_merge.u_pooled_queue.g_ring.entry[0][59]``, whose clock arrives at 705 ps at SS.
The top's sign-off picked ``g_head[0].u_ingress.g_rwd_queue[0].u_queue.g_ring.entry[1][58]``,
and in the run ``signoff run signoff/dir_top.toml --only slack`` on the same build (15:45 to 16:05)
the same path read **+134.6 ps**. The flat check thus timed the top's ports against other budgets
than those that the top was signed off with, and that the hand-off package gives to the
integrator. The top's whole slack check passed there: 54 of 54 items, setup +31.2 ps (SS), hold
+10.2 ps (FF).

Change
------

The flat sessions now read the top's hand-off constraints of their mode and corner
(``dir_top_<mode>_<SS|FF>.sdc``), which hold each port budget as a number against sign-off's
register. ``make check-handoff`` reads these files back against the sign-off figures within 1 ps at
SS and FF. The flat-timing step therefore runs after ``make handoff`` in ``make signoff``, and it
fails when the hand-off constraints are missing (``make flat-timing-fails`` now shows that case too,
beside the five report cases).

Result on the same build
------------------------

``make flat-timing`` with the top's hand-off constraints written from the ``--only slack`` run's
parasitics, six sessions of 7 to 9 s:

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
     - +16.1
     - +134.1
     - +43.1
     - +16.1
     - +19.0
   * - slices_on
     - FF
     - hold
     - +10.3
     - +34.0
     - +36.1
     - +10.3
     - +10.3
   * - slices_off
     - SS
     - setup
     - +16.1
     - +134.1
     - none (clamps closed)
     -
     -
   * - slices_off
     - FF
     - hold
     - +10.3
     - +34.0
     - none (clamps closed)
     -
     -
   * - scan_shift
     - SS
     - setup
     - +838.7
     - +7,370.6
     - +7,330.5
     -
     -
   * - scan_shift
     - FF
     - hold
     - +10.3
     - +34.0
     - +36.1
     -
     -

The figures of the whole release run replace these in the README once it has ended.
