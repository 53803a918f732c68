Top first route
===============

The first routed ``dir_top`` came from the top's first RTL with the slices' views of the first
routed slice. It met setup by 8.3 ps at the slow corner and hold by 12.0 ps at the fast corner,
with no router marker, at 68.8% utilization of a 676.0 by 194.4 um die.

The clock tree reached 11,024 registers with a spread of 36.7 ps at the slow corner, but the
macros' clock pins (four slices and four head buffers) spread over 380 ps, so the tree was not
yet balanced against the slices' internal latency. Sign-off was not run on this database.
