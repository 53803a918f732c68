Flow timing on sign-off's parasitics
====================================

In release 1.1 the flow timed the routed layout on the router's own extraction. Sign-off extracts
the same DEF in OpenROAD with the kit's rules and the platform's via resistances, and the two
disagree on long wires. On the release 1.1 top, the router's extraction gave the slice trunk's nets
up to 18% less capacitance than sign-off's (``clkbuf_trunk_0_1_clock`` 18.3 fF against 21.6 fF),
so the slice clock pins arrived about 16 ps later in sign-off than in the flow (295.7 ps against
279.3 ps, early arrival at SS, at ``u_slice0/clk_core``). Paths launched in a slice carried that
difference, and the flow's 25 ps routed margin had to cover it.

An OpenROAD session of our own that reads the routed DEF, sets each via layer's resistance from the
platform's RC settings and extracts with the kit's rules (``flow/common/extract.tcl``) wrote a SPEF
equal to sign-off's, line for line apart from the date, on the release 1.1 top. The flow now uses
it in two places:

- The route stage repairs first on the router's extraction with a 10 ps margin, then on this
  extraction to 30 ps of setup and 10 ps of hold. Each round reroutes only the nets whose pins or
  cell footprints changed, extracts again and is kept only if it gains. In the release 1.2 build
  the slice went from +29.5 to +31.5 ps of setup and from +7.2 to +12.5 ps of hold in one round,
  and the top from +17.9 to +28.7 and then +30.3 ps in two (hold +10.0 to +11.9 ps).
- The final stage extracts the filled layout the same way, times it, writes the slices' timing
  views from it, and writes every endpoint's setup slack at SS and hold slack at FF
  (``reports/final_endpoints.tsv``).

``make timing-correlation`` compares the 20 worst setup endpoints at SS and the 20 worst hold
endpoints at FF, taken both from sign-off's list and from the flow's, with sign-off's slack at the
same endpoint in ``slices_on``. The target is 5 ps on each, and the same worst path in both.

Results
-------

Before: release 1.1 (the eighth make signoff's build, its ``8_final.spef`` from the router's
extraction, timed in a session that reads the constraints after the parasitics, as the final stage
does). Candidate: the first layout with spare cells and this flow (25 December, sign-off ``--only``
runs of its build). Release 1.2: the ninth make signoff's build, which ran ``make
timing-correlation`` as one of its steps.

.. list-table::
   :header-rows: 1

   * - Level, check (flow minus sign-off, ps)
     - Release 1.1
     - Candidate
     - Release 1.2
   * - slice setup, sign-off's 20 worst
     - -18.1 to -0.9
     - +0.5 to +2.0
     - +0.5 to +3.1
   * - slice setup, the flow's 20 worst
     - -23.7 to -0.9
     - +0.5 to +2.0
     - +0.5 to +3.1
   * - slice hold, both lists
     - -0.3 to +1.5
     - 0.0
     - 0.0
   * - slice worst setup path
     - different
     - the same
     - the same (``rsp_ready`` to ``u_rsp_fifo.slots[22]``)
   * - top setup, sign-off's 20 worst
     - -3.8 to +15.5
     - -0.3 to +0.3
     - -1.1 to +0.6
   * - top setup, the flow's 20 worst
     - -10.6 to -2.3
     - -6.8 to +0.3
     - -1.1 to +0.6
   * - top hold, both lists
     - +0.1 to +0.6
     - 0.0
     - 0.0
   * - top worst setup path
     - different
     - the same
     - the same (``head2_birsp_data[15]`` to ``g_head[2].u_ingress.u_birsp_queue.g_shift.entry[0][3]``)

On the release 1.2 layout every compared endpoint lies within 5 ps and both levels name the same
worst paths, so the check passes. Worst slacks: top setup +30.3 ps in the flow against +30.6 ps in
sign-off, hold +11.9 ps in both; slice setup +31.5 against +28.6 ps, hold +12.5 ps in both. The
slice's 2.9 ps on its worst path comes from the register that the input port budgets count from.

On the candidate layout one endpoint missed the target: ``g_channel[3].u_link.slice_rwd_data[2]``,
launched at ``u_slice3/rwd_ready``, read +31.1 ps in the flow and +37.9 ps in sign-off, the flow
6.8 ps pessimistic. Its cause was not traced, and on the release layout that endpoint is no longer
among the worst.

Side effects
------------

The slices' timing views are now written from sign-off's parasitics. The top's repair after global
routing added about 1,200 hold buffers where release 1.1's added 167; the spares and ``clk_cfg``'s
chain changed in the same build, and the cause was not traced. Cells and cell area are in the
release record.

Not checked
-----------

The TT corner was not compared. ``slices_off`` and ``scan_shift`` were compared only through
sign-off's worst slack per mode. The cause of the candidate's 6.8 ps on ``slice_rwd_data[2]`` was
not traced.
