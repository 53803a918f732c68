make signoff, third run from a clean clone
==========================================

The benches were sharpened after the second run (record "Surviving mutants, sharper benches"), so
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` ran again on a fresh clone of commit
5109cbe (RTL of commit 40103de, slice flow of commit d90fe1a, top flow of commit 7e36fa6), with an
empty build folder, from 02:52 to 04:51. Every step ran to its end, and the command ended::

   SIGNOFF PASS dir_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dir_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 0 step(s) failed

The clone has no specification folder beside it, so ``lock`` is not applicable in this run.

Only the bench-driven figures moved. The layouts, timing, power, IR drop, flat timing and every
project check gave the figures of the second run, value for value, and the IR maps are byte for
byte those in ``doc/``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dir_slice``, second and third run
     - ``dir_top``, second and third run
   * - mutants caught, all
     - 86.7%, 90.0%
     - 86.7%, 100%
   * - mutants caught, control
     - 95.0%, 100%
     - 90.0%, 95.0%
   * - bench runs
     - 10, 11
     - 12, 12
   * - lines, branches covered
     - 99.3%, 98.3% in both
     - 99.2%, 98.5% in both
   * - sign-off step
     - 628 s, 672 s
     - 4,586 s, 5,971 s

The top's step took longer mostly in its slack audit of ``slices_off`` at SS, which ran alone on
one thread for about 25 minutes; its verdict and figures did not change.
