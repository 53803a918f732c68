Equivalence of the slice's open compare points
===============================================

Sign-off's ``rtl`` check of the release slice (fifth ``make signoff``, commit 4163f77) passes with
this note::

   not a full proof: 354 of 20351 compare points rest on 20000 random cycles (g_bank[3].u_bank.g_way[3].u_way.u_macro/wd_in[57], ... and 351 more)

Its list of open points holds 112 macro inputs, bits 57 to 63 of ``wd_in`` at each of the 16
directory macros, which are the check bits of the SEC-DED encoder. It also holds 242 registers:
228 of ``u_read.s2_words``, four each of ``u_read.s2_corrected``, ``u_read.s2_tag_match`` and
``u_read.s2_uncorrected``, and two of ``u_lookup.staged_update``. Sign-off's ``equiv`` check proves
the routed netlist equal to the synthesized one at all 6,336 registers and 1,184 macro inputs, and
leaves nothing open.

The project's two equivalence targets were run on the release build's netlists, in a build folder
of their own, with four threads. The synthesized netlist is the file that sign-off hashed.

.. list-table::
   :header-rows: 1

   * - run
     - compares
     - compare points
     - result
   * - synthesized slice (``tools/README.rst``, Equivalence)
     - RTL against the synthesized netlist
     - 163 outputs, 1,184 macro inputs
     - equal, no point open, 11 s
   * - ``make equivalence-place-slice``
     - RTL against the placed netlist, chains stitched, scan outputs off both sides
     - 159 outputs, 1,184 macro inputs
     - equal, no point open, 11 s
   * - placed netlist with ``wd_in[60]`` of ``g_bank[3].g_way[3]`` fed from bit 61
     - as above
     - 1,343
     - one difference, at that pin, exit 1, 46 s

Both runs compare every input pin of the 16 macros (clock, ce_in, we_in, 7 address and 64 write
data bits), so the 112 ``wd_in`` points are proved. The checker pairs no registers, so the 242
registers are covered only through the outputs and macro inputs that they feed. Chained with
sign-off's ``equiv``, the routed netlist equals the RTL at every output and macro input. The proofs
hold with ``scan_en`` low and with clock gates taken as enables, and they judge no clock crossing.
The placed proof comes before the clock tree and repair, so the routed netlist rests on the chain
through synthesis. Nothing was changed, and sign-off's note stands.
