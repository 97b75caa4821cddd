grt-13: the gate clones and the single grid, stopped at global routing
======================================================================

grt-13 took the clock tree and grid of trials-12 (08ec9cf) through the whole flow with four threads. Its RTL
had the first of the changes for the register comparison (the registers that synthesis merged taken out), but
not yet the state machines' default branches. It was stopped in global routing, 15 of 30 congestion iterations
in, with 6,334 overflows left.

Placement and clock tree
------------------------

- Synthesis: 1,279,333 um2 of cells (without ABC's buffers) and 993,795 um2 of SRAMs, so the same core side
  of 2,131.92 um.
- Clock gates: 110 of 120 cloned, 3,122 clones; repair_design gave their enables 1,152 buffers.
- After the tree and repair (flow/cts_repair.tcl): setup met on the flow SDC (0.051 ns), but hold repair
  stopped at -0.962 ns (RSZ-0064), on the scan input of u_core/u_ring/request_address[11]. In scan shift the
  ring and ADC registers take clk through their clock muxes, on trees of their own built behind the muxes.
  The clones made the core tree 0.5 to 0.8 ns faster, and the ring tree did not follow, so the shift from a
  core register into a ring register now needs about a nanosecond of hold delay. The report_clock_skew lines
  of the tree step give the trees' latencies (clk 2.07 to 2.90 ns, ring_clk_test 1.71 to 3.29 ns).

Global routing
--------------

The grid's via stacks took 13% of Metal2 and of Metal4 (GRT-0053: 1,025,118 Metal2 resources against
1,181,869 in grt-12). Each TopMetal1 stripe meets every Metal1 rail with a stack as wide as the stripe, and
g2's 6 um stripes every 15 um (the two nets alternating) block 40% of the rails' length, where g1's blocked 13%
outside the lanes. Of the 6,334 overflows after 15 iterations, 3,195 lay outside the core, in the pad ring's
band on the west and east, where nets went round, and 3,139 inside, mostly in the middle band between the SRAM
rows: the failure of grt-11 again.

Next
----

- Grid: the same stripes with each Metal1-to-TopMetal1 stack two cuts wide (add_pdn_connect -max_columns 2,
  flow/pdn.tcl) were tried on grt-13's tree database, with the grid rebuilt and global routing alone (no pin
  access, ten congestion iterations): 1,344,057 Metal2 and 1,356,711 Metal4 resources, more than grt-12's,
  and 4 overflows left after ten iterations, against 6,334 after fifteen. The next run takes that grid.
- Clock: bring the ring and ADC trees to the core tree's latency, or build them with the core tree, before
  hold repair, and judge the scan-shift hold at the tree step. On grt-13's tree database, moving each test
  clock mux's clk input two buffers up the core tree gained only 0.1 ns at the ring registers (3.05 to 3.29 ns
  became 2.95 to 3.19 ns): the mux then hangs on a long wire from a buffer far away, and its own delay grew
  from 0.25 to 0.36 ns. A buffer beside the mux, fed from high in the tree, is the next thing to try.
