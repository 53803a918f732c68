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
  cell footprints changed, extracts again and is kept only if it gains. One round was enough at
  both levels: the top went from +3.3 to +29.7 ps and the slice from +29.5 to +29.9 ps (hold from
  +7.2 to +12.5 ps).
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
does). After: the candidate layout with spare cells of 25 December, sign-off runs of ``--only``
groups on its build (slice: every group; top: all but the function groups and ``ir``).

.. list-table::
   :header-rows: 1

   * - Level, check
     - Before: flow minus sign-off (ps)
     - After (ps)
   * - slice setup, sign-off's 20 worst
     - -18.1 to -0.9
     - +0.5 to +2.0
   * - slice setup, the flow's 20 worst
     - -23.7 to -0.9
     - +0.5 to +2.0
   * - slice hold, both lists
     - -0.3 to +1.5
     - 0.0
   * - slice worst setup path
     - different
     - the same (``rsp_ready`` to ``u_rsp_fifo.slots[22]``)
   * - top setup, sign-off's 20 worst
     - -3.8 to +15.5
     - -0.3 to +0.3
   * - top setup, the flow's 20 worst
     - -10.6 to -2.3
     - -6.8 to +0.3
   * - top hold, both lists
     - +0.1 to +0.6
     - 0.0
   * - top worst setup path
     - different
     - the same (``mem0_req_ready`` to ``g_channel[0].u_merge.u_pooled_queue.g_ring.head_entry[8]``)

The worst slacks now agree: top setup +29.7 ps in the flow against +29.6 ps in sign-off, hold
+11.3 ps in both; slice +31.9 against +30.1 ps setup and +12.5 ps hold in both.

One endpoint misses the 5 ps target. On ``g_channel[3].u_link.slice_rwd_data[2]``, launched at
``u_slice3/rwd_ready``, the flow reads +31.1 ps and sign-off +37.9 ps, so the flow is pessimistic by
6.8 ps. Both name the same startpoint. Its cause was not found in this run; the check therefore
fails on this layout, and the item stays listed.

Side effects
------------

The slices' timing views are now written from sign-off's parasitics. Their fast clock-to-output
arcs are a little shorter than the views of release 1.1, and the top's repair after global routing
added about 1,200 hold buffers where release 1.1 added 167, mostly on paths from the slices and from
``clk_cfg``'s registers. Cells and cell area rose accordingly (figures in the release record).

Not checked
-----------

The TT corner was not compared. ``slices_off`` and ``scan_shift`` were compared only through
sign-off's worst slack per mode. The cause of the 6.8 ps on ``slice_rwd_data[2]`` was not traced.
