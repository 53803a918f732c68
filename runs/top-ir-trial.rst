Top IR drop at the bump sites, trial run
========================================

``signoff run signoff/dir_top.toml --only power,ir`` ran on the top layout of the flow of
commit 6d33c8d (M8 and M9 straps 2.0 um every 6.0 um, M7 pairs over each slice, feed points at the 50 um
bump sites), with its own output folder, while the slice's third sign-off run was still writing
its folder. It took 31 minutes on four cores.

::

   VDD.log:Worstcase IR drop: 1.34e-02 V
   VDD.log:Percentage drop  : 1.91 %
   VDD_DIR.log:Percentage drop  : 0.00 %

The VDD_DIR figure is void. At the top, each slice counts with the power of its own sign-off run,
and that run's report did not exist yet, so every slice drew nothing
(``u_slice0 dir_slice 0.0 0.0 0.0 0.0`` in the power check's instance list). VSS was not
reported before the run was read.

The VDD figure stands. Its four worst points are the head buffers' centres, 12.5 to 13.4 mV
against the top's 11.2 mV (1.6%), while the north band around them reads 4 to 7 mV. The
analysis takes each macro's 3 mW at the point of its supply bars nearest its centre. The current
map showed all of head 1's current entering one 0.12 um M5 strap 0.6 um east of that point, through
the buffer's 0.096 um M4 bar, then spreading to the M6 straps along the M5 strap.

.. list-table::
   :header-rows: 1

   * - change that followed
     - reason
   * - a 0.408 um M5 VDD strap over each buffer's centre, VSS beside it, joined to the M4 bars and
       the M6 straps
     - puts the first via at the point where the current enters, and the M5 path has a third of
       the resistance

The cells south of the slice row are fed through the M9 VDD straps under the three VDD bumps of
the row's lowest line. Their drop in this run was 4 to 6 mV, so that feed works.
