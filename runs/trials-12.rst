trials-12: clock tree and power grid trials on place-12's placement
====================================================================

Both trials start from the placed database of place-12 (b6941c4) and change one stage each: the clock tree
stage, and the power grid rebuilt on the placed cells. They decided the tree and the grid of the next run.

Clock tree
----------

cts-12 missed both clock targets: core skew 1.17 ns and insertion 3.67 ns from the clk pad, against 0.6 and
3.5 ns (scripts/clock_report.tcl, slow corner, placement parasitics). The arrivals of the trial with clones
(below) show the two causes:

- The 120 clock gates sit on the tree's macro branch beside the SRAMs, and the tree builder grows a subtree
  behind each gate: up to 445 registers behind the CORDIC's gate, 192 behind each context's dump and
  accumulate gates. Those registers see the clock one gate and three or four buffers below the tree's leaves,
  where the free registers see it one leaf buffer below them. The flag -balance_levels is obsolete in this
  OpenROAD (CTS-0132) and evened nothing out.
- The trunk from the south pad was buffered every 200 um, so the farthest leaves were 13 buffers deep. At the
  slow corner each sg13g2_buf_16 of the trunk takes 0.13 to 0.18 ns, and its wire to the next far less.

Each trial below builds the tree with the flow's flags on the same placement, without the timing repair that
follows, and is judged by scripts/clock_report.tcl at the slow corner on placement parasitics. The SRAM margin
is how much earlier an SRAM's clock pins see the clock than the first of its read-data registers.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - gate clones
     - skew (ns)
     - insertion max (ns)
     - SRAM margin (ns)
   * - cts-12
     - the flow of route-12
     - 0
     - 1.17
     - 3.67
     - 0.37
   * - k1
     - gates with more than 8 registers cloned, groups of at most 8 by bisection
     - 1,042
     - 0.97
     - 3.61
     - 0.31
   * - k2
     - k1, and the tree built on the root nets only, so that a clone drives its registers with no buffer
     - 1,042
     - 1.16
     - 3.80
     - 0.13
   * - k3
     - k2, trunk buffered every 400 um
     - 1,042
     - 1.25
     - 3.38
     - 0.14
   * - k4
     - k3, and each group within 80 um of half perimeter
     - 3,184
     - 0.71
     - 2.85
     - -0.01
   * - k5
     - k4, trunk buffered every 600 um
     - 3,184
     - 0.77
     - 2.92
     - -0.17
   * - k6
     - k4, groups within 120 um
     - 2,112
     - 0.82
     - 2.95
     - -0.11
   * - k7
     - k4, groups of at most 6
     - 3,372
     - 0.67
     - 2.81
     - 0.00
   * - k4a
     - k4, and each SRAM clock pin moved one buffer up the tree
     - 3,184
     - 0.71
     - 2.85
     - 0.15

In k2 the gated registers came level with the free ones (both 13 cells from the pad), but clones whose eight
registers lay up to 500 um apart drove long wires with the clock gate's single drive strength, and set the
latest arrivals (3.80 ns). Bounding each group's size as well (k4) removed that tail and took the latest
arrival from 3.38 to 2.85 ns. With the gated registers at the leaf level, the SRAM clock pins, which hang on
the leaves too, lost their lead; moving each one a buffer up (k4a) gave it back.

The next run takes k4a: flow/cts_prepare.tcl with flow/clone_gates.tcl ahead of the tree, the trunk at
400 um (flow/cts.mk), and flow/sram_clock_advance.tcl (since named flow/clock_advance.tcl) ahead of the timing repair (flow/cts_repair.tcl). The
skew of 0.71 ns is still over 0.6 ns. Of it, about 0.12 ns is the gate's own delay over a leaf buffer's, as the
gated registers' median arrival (2.51 ns) shows against the free registers' (2.39 ns); the rest is spread
within the tree (0.48 ns among the free registers alone). 3,184 clones cost about 98,000 um2 of cells, and
their enables took 1,162 buffers in the trial's repair_design.

Power grid
----------

The drop of route-12's grid, estimated with scripts/ir_map.tcl (typical corner, every net at activity 0.5),
was worst in the lanes' bands, where each lane's grid region with its own TopMetal1 stripes joined the core
grid through too little metal. Three grids were built on the same placed cells (the old grid removed, the new
one made by pdngen) and estimated the same way. Without the clock tree the estimate's power is 1.34 W, three
times the 0.42 W of the globally routed die, so only the comparison counts.

.. list-table::
   :header-rows: 1

   * - grid
     - TopMetal1 stripes
     - TopMetal2 stripes
     - VDD drop (mV)
     - VSS rise (mV)
   * - g1 (route-12)
     - 4 um at 60 um, 4 um at 20 um in the lanes' regions
     - 4 um at 60 um
     - 468
     - 237
   * - g2
     - 6 um at 30 um everywhere, no regions
     - 10 um at 60 um
     - 60
     - 49
   * - g3
     - as g2
     - 10 um at 40 um
     - 56
     - not read

With one grid over the whole core the drop is a smooth bowl from the ring inward, worst in the middle of
the core; g3's 50% more TopMetal2 took 7% off it. g2 went into grt-13, whose global routing it overflowed,
because its via stacks from Metal1 to TopMetal1 were as wide as the stripes (runs/grt-13.rst). g2n is g2 with
each such stack two cuts wide. On grt-13's tree database, whose estimate has 0.40 W as the globally routed
die of route-12 had 0.42 W, it dropped 18.2 mV on VDD and rose 13.1 mV on VSS, against 87 and 44 mV for g1 on
route-12's. The next run takes g2n (flow/pdn.tcl).
