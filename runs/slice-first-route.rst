Slice first route
=================

The first routed ``dir_slice`` came from the netlist of the first RTL (16 tracker entries), with
the macros' clock pins on the register tree and the clock gates' test enables joined to
``scan_en``.

Global routing left the slow corner 128 ps short (TNS -5,087 ps). Repair on the global routes
recovered it, and the final database met setup by 7.2 ps and hold by 13.4 ps, with no router
marker, at 62.3% utilization.

Sign-off's ``slack`` and ``electrical`` groups were then run on it.

::

   PASS  slack        54 of 54 items passed
   FAIL  electrical   12 of 19 items passed
         fail slew/slices_on/SS: 22 pins over; worst u_read.s2_lookup[96]$_DFF_P_/SE 0.4144 ns (at most 0.32)
         fail port_buffers: 40 ports meet logic with no buffer or pad between: bisnp_ready, mem_req_ready, ...
   figures: period_ns=1 setup_slack_ns=0.003232 hold_slack_ns=0.010084

The slew misses were on scan enable pins fed by one unbuffered ``scan_en`` net, and the port
misses were inputs that entered logic directly. The flow then gave ``scan_en`` a buffer tree and
put a buffer behind every port.
