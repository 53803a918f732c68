Slice clock slew at the typical corner
======================================

The slice's third sign-off failed ``clocks`` on two clock pins::

   fail slew/slices_on/TT: 62.047 ps (at most 60), u_tracker.resume_lookup[71]$_DFFE_PP_/CLK; 2 of 6336 pins over

Both pins hang on ``clockgate$_479`` (ICGx4), which drives six registers. Four stand beside it at
(54, 92) um and two at (33, 79) um, on the other side of an SRAM column. The columns block M1 to
M4 and the slice routes no higher than M5, so the leaf net runs round the column's end. Its near
sinks read 41 ps and its far sinks 60.6 ps at TT. The placement's estimate showed nothing, and
the global routes showed 95.5 ps at SS, against 72.6 ps for the next worst gate.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - raise the size of any clock gate whose sinks read over 80 ps at SS on the global routes
     - ``clockgate$_479`` became ICGx6p67DC, but the detailed route went farther round the
       column: 66.0 ps at TT, and 63.8 ps with ICGx8DC. The wire sets the slew, so this was taken
       back.
   * - move every register that an SRAM column parts from its clock gate to the gate's side
     - 260 registers moved, and global routing overflowed (199% near (49, 15) um)
   * - copy the clock gate to each side of a column where it has registers, before the tree is
       built
     - 56 copies for 260 registers; worst clock-pin slew at TT over all 7,292 clock pins 37.6 ps
       (65.0 ps before, at a clock gate's input); setup +19.0 ps, hold +10.3 ps, 0 router markers

The third is in the flow (``clone_parted_clock_gates`` in the slice's clock tree stage). The
figures of the trials come from layouts built by the flow's scripts in a folder of their own and
timed at TT in a session of their own, not from sign-off. Sign-off of the slice with the copies
was not run when this record was written.
