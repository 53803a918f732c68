Top trial placement
===================

The first placement of ``dir_top`` ran with the four slices as hardened blocks, using a slice
abstract and a slow-corner view written from the placed slice, at SS in ``slices_on``.

The worst path missed by 130 ps. It ran from ``u_slice0/req_ready`` through the Req crossbar's
grant back into a head's ``req_ready`` register, 26 stages across the north band. The top RTL was
then changed so that a head's ready depends only on its own queue counts. The next netlist placed
at -0.3 ps.

The flow's own constraint check stopped on the first stages of the ``rst_n`` and ``pwr_dir_good``
synchronizers, which only a ``set_max_delay`` bounds. Sign-off accepts those endpoints, so the
flow's check was changed to follow sign-off's rule instead of the constraints.

The die was 701.0 by 179.6 um with the slices 2.05 um apart, a north band of 47.5 um and a south
strip of 10.8 um. Hold and routing were not run at this stage.
