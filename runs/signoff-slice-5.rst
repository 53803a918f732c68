Slice sign-off, fifth whole run (first make signoff)
====================================================

The fifth whole sign-off of ``dir_slice`` is the third step of the first ``make signoff``, which ran
on a clean clone of commit b51bccd (RTL of commit 40103de, slice flow of commit d90fe1a) with an
empty build folder, as ``make signoff SIGNOFF_FLAGS=--record``. Synthesis and both layouts ran in the
same command before it. The slice's routed DEF is byte for byte the one that the working
repository's own build gave at eight threads. It ran on six cores, beside a partial ``drc`` run of
the top on eight, for 36 minutes, and ended::

   SIGNOFF PASS dir_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The clone's folder has no specification lock beside it, so this run printed ``N/A lock`` and
compared nothing; ``signoff lock`` in the working repository then printed ``LOCK PASS``, 0 of 2
locked files missing or changed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, every mode, SS / TT / FF
     - +18.8 / +114.1 / +159.2 ps (``scan_shift`` +3.62 ns at SS)
   * - hold slack, every mode, SS / TT / FF
     - +26.3 / +14.7 / +10.2 ps
   * - TNS
     - 0
   * - clock latency, skew, port skew (SS); clock-pin slew
     - 345.7 ps, 100.9 ps, 25.3 ps; 30.1 ps worst (limit 60 ps at TT)
   * - router violations, DRC, LVS
     - 0; 0 beyond 23,979 markers in 11 rules that stock blocks break too (42 of 208 windows); pass
   * - antenna
     - not applicable: the kit has no antenna rules
   * - placed cells, cell area, utilization
     - 35,370; 5,543.5 um2; 62.2%
   * - power at peak; static IR drop
     - 107.0 mW (93.3 mW of it in the SRAMs, estimated at 3 mW each); 0.48% (3.4 mV)
   * - coverage; mutants caught
     - 99.3% lines, 98.3% branches; 86.7% of all, 95.0% of control
   * - timed endpoints, exceptions
     - 44,514; 4 exceptions, none of them excepts an endpoint

Excerpt::

   PASS  slack        54 of 54 items passed, 1264 s
   PASS  clocks       15 of 15 items passed, 2168 s
   PASS  drc          3 of 3 items passed, 1628 s
           note: the deck ran on 42 of the die's 208 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1814 s
   N/A   levels       no macro is a hardened block with a gds and no netlist

The mutants that survived are named in the report: four of all (the protocol unit's opcode bit in
the E-state test, the S0 replay kind compare, the tracker's allocate condition, the resume
register's held flag) and one of control (the tracker's update release compare). Figures are in
``runs/signoff.csv``.
