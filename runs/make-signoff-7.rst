make signoff, seventh run from a clean clone
============================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=10`` on a clean clone of commit 2cc02ef
with an empty build folder, from 06:34 to 08:13 (98 minutes). The commit holds the layout of the
sixth run (record "make signoff, sixth run from a clean clone") and two fixes of the project's
steps that failed there: the clock power sum that accepts negative internal power (57ade93), and
hand-off constraints that take each clock's reference register from sign-off's timing session of
the same mode and corner (2cc02ef). For part of the run a sign-off ``slack`` run of four threads
and flat timing sessions ran beside it on the working build.

Every step passed::

   check_prerequisites: PASS, 14 programs and Python modules found
   SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dir_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   handoff read-back: PASS, 36 of 36 figures within 1 ps of sign-off or listed at a corner not judged (0 listed, judged at SS TT FF)
   flat timing: PASS, 6 sessions with positive slack and full parasitics
   signoff: 0 step(s) failed

Both sign-off runs give every figure of the sixth run: top setup +6.5 ps (``slices_on`` at SS),
+20.4 ps (``slices_off``), +834.8 ps (``scan_shift``), hold +11.6 ps at FF; slice setup +27.3 ps,
hold +9.7 ps; power 486.3 and 106.4 mW; clock network 8.09 mW (top's own cells) and 4.36 mW
(slice); IR drop 1.43% (VDD), 0.51% (slice). The routed slice DEF equals the working build's byte
for byte.

The hand-off read-back
----------------------

The step now rewrites each hand-off constraint file's ``-reference_pin`` with the register that
sign-off named for that clock in its own session of the mode and corner (the constraints as it
held them), and stops where the two files differ otherwise in their referenced delays. In the
functional modes the picks were already sign-off's; in ``scan_shift`` the layout tool's session
had picked other registers for the slice at every corner and for the top's ``clk_core`` at every
corner and ``clk_cfg`` at TT, seven references in six files, for example::

   handoff reference: clk_core against g_bank[0].u_bank.u_queue.slots[27]$_DFFE_PP_/CLK, which sign-off picked, in place of u_input.s0_lookup[51]$_DFF_P_/CLK (624 delays)

The slice's ``scan_shift`` setup at TT, 1.29 ps off in the sixth run, now reads back 3,729.515 ps
against 3,729.524 ps. The largest difference of the 36 figures is 0.61 ps (the top's
``slices_on`` setup at SS, 5.903 against 6.510 ps). ``handoff-reference-fails`` in
``checks-extra`` showed the step refusing five bad sign-off files and leaving the hand-off file as
it was.

Flat timing
-----------

Setup +20.5 ps at SS and hold +10.6 ps at FF in every functional mode, +157.7 ps into and
+29.3 ps out of the slices; ``scan_shift`` setup +832.5 ps, hold +10.6 ps.

What it did not check
---------------------

This commit predates the scan enable's own timing (record "Scan enable timing, first run"). On
this layout that run fails: ``clk_cfg``'s ``clockgate$_8/SE`` misses hold by 10.2 ps at FF.
