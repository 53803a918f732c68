Slice trial placement
=====================

The first placements of ``dir_slice`` ran on the synthesized netlist of the first RTL (16 tracker
entries, 31,320 cells with the macros) with ideal clocks, scan flip-flops swapped in and the four
chains stitched, at SS in ``slices_on``.

The very first netlist missed by 14.1 ps. The worst path ran from the port ``rsp_ready`` through
13 stages of admission logic into the S0 register, because the slice counted the cycle's output
transfer in its admission. The specification gives the slice only 40% of the cycle behind an
input, so the RTL was changed to give every output five places and keep port readies out of
admission.

The share of the free width given to each macro channel was the one layout setting that moved
timing. At 0.3 the decoder channels pulled the tracker apart and the worst path was -55.7 ps; at
0.2 the same netlist gave +18.6 ps. The flow keeps 0.2.

.. list-table::
   :header-rows: 1

   * - netlist
     - channel share
     - WNS (ps)
     - worst path
   * - first
     - 0.2
     - -14.1
     - ``rsp_ready`` to ``u_input.s0_lookup``, 13 stages
   * - second
     - 0.3
     - -55.7
     - not kept
   * - second
     - 0.2
     - +18.6
     - macro ``rd_out`` to ``u_read.s2_tag_match``
   * - third
     - 0.2
     - +15.3
     - macro ``rd_out`` to ``u_read.s2_tag_match``, 19 stages

The third run placed 38,928 cells at 60.6% utilization of a 166.4 by 118.0 um die, with 55.99%
at the floorplan. Hold, routing and sign-off were not run at this stage.
