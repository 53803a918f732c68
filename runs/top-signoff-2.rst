Top sign-off, second run
========================

The second whole sign-off of ``dir_top`` ran on the top RTL of commit 40103de, laid out by the
flow of commit 4b8e4e1 (clamps freed for the port buffers, leaf clusters of 10 um), with the
slice of the passing slice run as a hardened block by its LEF and Liberty views, on eight cores.

::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    6 of 6 items passed
   PASS  grid         9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
         note: timed by the project's Liberty views as given, not flat: dir_slice
   FAIL  ir           0 of 3 items passed
         fail drop/VDD: 1.7801 % (at most 1.6), 12.5 mV at g_head[1].u_ingress.u_buffer.u_macro (278.524, 168.144)
         fail drop/VDD_DIR: 3.9211 % (at most 1.6), 27.4 mV at u_slice0 (105.624, 74.904)
         fail drop/VSS: 3.7329 % (at most 1.6), 26.1 mV at u_slice1 (261.144, 74.52)
         note: static, with ideal supplies: VDD over its 102 pin shapes on M9; VDD_DIR over its 50 pin shapes on M9; VSS over its 52 pin shapes on M9

The run also passed ``mutants`` (2 of 2 items, survivors 0 and 8 in the general draw). The
checks ``routing``, ``drc``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``,
``goals`` and ``record`` had not reported when this record was written, after 37 minutes.

The two faults of the first attempt are gone: setup and hold pass in every mode at every corner,
and every port has its buffer. The equivalence and RTL checks pass on consistent inputs.

The IR drop misses the top's 1.6% on all three nets, worst on VDD_DIR and VSS at the slices'
centres, although the grid is fed over every M9 strap. Each slice draws its 106 mW through the
M8 and M9 mesh down to its M6 pins, and that mesh is too sparse over the slices for the current.
The fix is wider or denser M8 and M9 straps over the slice row and more vias to the slices' M6
pins, then feeding the grid at the 50 um bump sites, which will raise the drop again. It is listed
in ``signoff/pending``.
