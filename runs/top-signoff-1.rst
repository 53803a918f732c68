Top sign-off, first attempt
===========================

The first whole sign-off of ``dir_top`` started on the top layout of the RTL before commit
40103de. The flow rebuilt the top's layout while the run was going, and the synthesized netlist
was newer than the layout, so the run was stopped after its timing checks and its results are
only a list of failure classes, not figures of one layout.

::

   FAIL  lvs          1 of 3 items passed
         fail gds/cells: 1 cells differ between the GDS and the database: dir_slice is not drawn as in its library
   FAIL  equiv        3 of 6 items passed
         fail registers: 204 of 11718 registers' next states differ from the synthesised netlist
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], ...
   FAIL  slack        52 of 54 items passed
         fail setup/slices_on/SS: -0.07083 ns (at least 0), u_config.shared_limit[21]$_SDFFE_PP0P_/QN to
              g_head[1].u_ingress.u_buffer.u_macro/wdata_in[61]; 49 of 24862 endpoints miss, by 0.6222 ns in all
   ERROR power        0 of 1 items passed

The ``lvs``, ``equiv`` and ``rtl`` failures came from the mixed inputs. The power workload was
named by its plusargs instead of the run's name (``test=workload,seed=1``). The two real design
faults were these.

- Setup: every failing path started at a ``clk_cfg`` register of the shared-region or clear
  logic and crossed the north band into wide ``clk_core`` logic with 60 ps of cross-clock
  uncertainty. Commit 40103de gives each head its own ``clk_core`` copy of the shared region and
  registers the clear masks and power controls on ``clk_core``.
- Port buffers: the slices' scan outputs leave the top through kept clamp gates, which the
  port-buffer step passes over. The placement script now frees the clamps for that one step.

The next layout of the top (commit 4b8e4e1 flow, commit 40103de RTL) met setup by 16.8 ps at SS
and hold by 11.9 ps at FF in the flow's own timing, with no router marker.
