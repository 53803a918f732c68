Surviving mutants, sharper benches
==================================

The whole sign-off runs of commit c76ad50 left five mutants alive at the slice (four of the
general draw, one of control) and six at the top (four and two). Each was read against the
specification, and a bench check was written from the ports' specified behaviour wherever the
mutant can change them. Each new check was first seen to fail on a scratch copy of the RTL with
that one mutation applied, and to pass on the unchanged RTL. The RTL was not changed.

Slice bench, new run ``test=ways,seed=11``:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - check
     - result on the mutated copy
   * - 18, ``dir_slice.sv:307``
     - the S0 replay kind compare never matches
     - a miss whose only eligible victim is the line of a replay two cycles behind it must pass
       that victim over: the replay gets Cmp-S four cycles after S0, before any BISnpInv of its
       line
     - BISnpInv at cycle 218 and the replay's Cmp-S at 251, against Cmp-S at 217 and BISnpInv at
       224 unchanged
   * - 105 (control), ``dir_slice_tracker.sv:136``
     - entry 10's update compare inverted
     - waiters for a way stay quiet while every way of their set is held, so Reqs to other sets,
       one every other cycle, each get their NDR exactly four cycles after the handshake
     - 11 of 32 Reqs late by a cycle

Top bench, checks added to existing runs:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - check (run)
     - result on the mutated copy
   * - 0, ``dir_slice_input.sv:113``
     - slice 3, bank 0: a MemWr in S1 is left out of the write-queue count
     - six write-backs on each bank of every slice reach memory 1, 1, 1, 2 and 2 cycles apart
       (stride)
     - slice 3 bank 0: the fifth left 1 cycle after the fourth
   * - 8, ``dir_slice_lookup.sv:196``
     - slice 3: a way given up by entry 3 in a miss's decision cycle is missed
     - a miss resumes at once when a way of its set is given up in that cycle, in every slice,
       for each general entry (directed)
     - the miss still waited after 60 cycles
   * - 28, ``dir_secded_decode.sv:46``
     - slice 1, way 3: bit 42 is no longer corrected
     - a single-bit error in each of the 57 data bits of every way of every slice, judged by the
       hit's BISnps and completion (ecc)
     - a BISnp to the wrong host set
   * - 30, ``dir_pkg.sv:150``
     - slice 1: a MemWr takes the wrong set when address bit 6 is set
     - refused writes in every slice, on a line and on the line with address bits 28:4 inverted
       (directed)
     - Cmp where an error completion is due
   * - 108 (control), ``dir_slice_tracker.sv:103``
     - slice 1: tracker entry 1 is never free
     - with slow owners each slice back-invalidates exactly ten of twelve owned lines at once,
       one for each general entry (directed)
     - slice 1 back-invalidated 9

After the change, the sign-off command's function checks (``--only design,bench,coverage,mutants``)
gave:

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all
     - mutants caught, control
     - coverage, lines and branches
     - all runs together
   * - ``dir_slice``, before and after
     - 26 and 27 of 30
     - 19 and 20 of 20
     - 99.3% and 98.3%, unchanged
     - 16.9 s in the command's build, eleven runs
   * - ``dir_top``, before and after
     - 26 and 30 of 30
     - 18 and 19 of 20
     - 99.2% and 98.5%, unchanged
     - 13.3 s before, 16.1 s after

Four mutants still survive. The command's own proof that each changes no output did not end in its
time, so they count as survivors. Each was read in the RTL, and each was built as a scratch copy and
run through every bench run:

- Slice 4, ``dir_slice_protocol.sv:51`` (way 0, opcode bit 3 read as 0): it lets opcode 0xB match
  MemRdI, which changes only the snoop vector. That vector is used by Req, replay and resume
  lookups alone, and a Req with an opcode outside 1 to 5 becomes an error lookup before it. The
  changed compare was met in 10 cycles over all runs, never by such a lookup, and every port trace
  equalled the unchanged RTL's.
- Slice 25, ``dir_slice_tracker.sv:375`` (entry 11's held-victim condition inverted) and top 101,
  ``dir_slice_tracker.sv:147`` (entry 11's wake-up reads the wrong bank): entries 10 and 11 serve
  MemWr alone, whose results never hold a victim and never wait for a way, so neither value is ever
  read. The entries were taken 29,871 times in the top's workload run and were never seen waiting.
- Slice 31, ``dir_slice_tracker.sv:303`` (entry 9's resume held-valid stuck at 1): that bit is read
  only together with held-victim, and the only result that sets held-victim also sets held-valid;
  both are cleared at allocation. Entry 9 resumed 10 times with held-valid low, never with
  held-victim set, and every port trace equalled the unchanged RTL's.

These four are therefore taken to be equivalent in every reachable state. That is an argument from
the RTL and from traces of the twelve and eleven runs, not a proof. The top's exact-timing checks
(write-back spacing and the release case) are written to this pipeline's latency, so a change of
latency would keep them correct but could move the cycle they aim at.
