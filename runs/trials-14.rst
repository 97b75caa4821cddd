trials-14: clock tree trials on run-14's placement
=================================================

run-14's tree (cts-14) read 0.84 ns of skew at the slow corner on placement parasitics. The registers behind
clock gate clones had a median of 2.50 ns and the free ones 2.35 ns, and 98% of all registers lay within
0.52 ns, so the skew came from the tails. The tree builder counts the clock gate clones as macros and clusters
them in fours over up to 1,569 um (CTS-0029), so a leaf buffer could drive four clones far apart. Moving the
latest clones up the tree was tried first and moved none, since every buffer above them already drives eight
loads.

Each trial built the tree on run-14's placed database (3_place.odb of 864a420) with flow/cts_prepare.tcl and
the flags of flow/cts.mk, in a session of its own with two threads, and was measured with
scripts/clock_report.tcl on placement parasitics at the slow corner (func). None has the repair of the tree
step, so hold and setup were not judged.

============================================================ ======= =============== ===========
trial                                                        skew    insertion       SRAM margin
============================================================ ======= =============== ===========
flags of 3a625b1, no SRAM advance                            0.855   2.059 to 2.915  -0.013
macro clusters of 8 within 80 um                             0.703   2.058 to 2.761  -0.017
the same, SRAM advance, early leaves held back (0.25 ns)     0.628   2.158 to 2.786   0.182
the same with 0.18 ns (110 leaves held)                      0.633   2.153 to 2.786   0.085
============================================================ ======= =============== ===========

With macro clusters of eight, 98% of the registers lie within 0.45 ns (2.21 to 2.66 ns). Holding back a leaf
buffer whose registers all see the clock more than 0.25 ns before the median (a sg13g2_buf_8 in front of it, 29
leaves) lifts the earliest registers by about 0.1 ns. A tighter spread holds more leaves but leaves the same
earliest register, which would need a second buffer. The latest register is then in the loop engine's
magnitude stage at 2.79 ns.

Macro clusters of eight within 80 um (flow/cts.mk) and the early-leaf hold (0.25 ns, flow/clock_advance.tcl)
are committed on the branch next-run, together with the flow SDC's wider test-pin bound (20 ns), for the run
after run-14. main keeps the flow that made run-14's databases, so that its routing can go on from them. Skew stays over 0.6 ns on placement parasitics, and route-12 showed
extraction adding to it (1.17 ns at placement, 1.70 ns extracted), so the clock nets' own wires are next: a
non-default rule of double width and spacing on the trunk.
