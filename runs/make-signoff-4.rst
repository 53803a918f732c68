make signoff, fourth run from a clean clone
===========================================

After the throughput work (record "Workload throughput"), which changed no RTL, flow or
constraint, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` ran on a fresh clone of
commit ba643d5 (RTL of commit 40103de) with an empty build folder, from 06:04 to 07:50, 6,337 s in
all. The slice's sign-off step ended at 06:21 and the top's at 07:47. Every step ran to its end,
and the command ended::

   SIGNOFF PASS dir_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dir_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 0 step(s) failed

The clone has no specification folder beside it, so ``lock`` is not applicable in this run.
``antenna`` is not applicable because the kit has no antenna rules.

Every figure of both sign-off reports equals the third run's, value for value, except the bench's
simulation time (17.8 s and 16.3 s, against 14.5 s and 14.7 s). The flat timing sessions gave the
same slacks in every mode, and the IR maps are byte for byte those in ``doc/``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dir_slice``
     - ``dir_top``
   * - setup at SS, ``slices_on`` / ``slices_off`` / ``scan_shift`` (ps)
     - +18.8 / +18.8 / +3,618.8
     - +18.0 / +21.1 / +833.5
   * - hold at FF, every mode (ps)
     - +10.2
     - +10.9
   * - flat timing, setup at SS and hold at FF (ps)
     -
     - +17.1 and +10.3 in ``slices_on`` and ``slices_off``, +841.1 and +10.3 in ``scan_shift``
   * - static IR drop at peak
     - 0.48%
     - VDD 1.53%, VDD_DIR 1.18%, VSS 1.41%
   * - mutants caught, all and control
     - 90.0%, 100%
     - 100%, 95.0%
