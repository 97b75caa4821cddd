route-12: the first routed die
==============================

route-12 continues place-12 and cts-12 (b6941c4) through global and detailed routing. It is the first run
of this die to route.

Global routing (grt-12, 9e5f37f)
--------------------------------

grt-11 had routed cts-11 with 35% of Metal2 kept (an adjustment of 0.65), 50% of Metal3 and 85% above, as
suggested for the kit at size. After 25 of 30 congestion iterations 6,678 overflows remained, and 6,279 of
them were of this kind, outside the core::

    violation type: Horizontal congestion
        srcs: net:u_core/code_data\[40\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (266.4000, 590.4000) - (273.6000, 597.6000) on Layer -

107 nets (the code data from the registers to the lanes, the slot broadcast, the engine's buses) ran about
80 tiles each along the west and east pad columns. The SRAM rows stand flush with both core edges, so
north-south traffic between the bands can cross a row only in the middle channel, on Metal2 and Metal4;
with two thirds of Metal2 taken away, the channel was full and the router went round the rows. grt-12
keeps 70% of Metal2 and Metal3 and 85% of Metal4 and Metal5, and converged after 17 iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          786408        276919           35.21%             0 /  0 /  0
    Metal3         1044611        356705           34.15%             0 /  0 /  0
    Metal4          957453        181785           18.99%             0 /  0 /  0
    Metal5         1276083        165475           12.97%             0 /  0 /  0
    Total          4064555        980884           24.13%             0 /  0 /  0

The congestion map (runs/pictures/congestion_grt12.png, made by make picture-congestion on grt-12) shows Metal2 and Metal3 near full over the lanes' bands
and Metal4 in the middle channel. Pin access took 625 s, global routing 446 s, and the flow's repair on
global-route parasitics 36 minutes, after which the flow SDC read setup -0.61 ns (21 endpoints, TNS -5.5 ns)
and hold -0.16 ns, against 0.00 and 0.05 ns on placement parasitics after the tree. Antenna repair at
global routing took the estimated violations from 475 to 1.

Detailed routing
----------------

Detailed routing reached no violations in its fifth iteration, 84 minutes in::

    iteration    0      1      2      3    4    5
    violations   55912  25370  24381  755  62   0

Most of the early violations were Metal2 shorts (14,219 after iteration 1) and Metal2 spacing (9,307): the
70% of Metal2 that global routing allowed is more than detailed routing takes easily, so the next run should
look for a setting between 0.3 and 0.65 on Metal2 that keeps the channel open. Antenna repair after routing
found 102 violations, then 10, then one in each of three more rounds, each round routed again.

When this record was first made the run was in its last round of antenna repair. The process ended with the
session; detailed routing was run again from grt-12's database with the same settings and eight threads. It
again reached no violations, its five antenna rounds again found 102, 10, 1, 1 and 1 violations, and the last
one (net9620) stayed. Fill cells, the final report and the GDS followed, and the whole sign-off run on it is
recorded in runs/signoff-12.rst.

Clock tree
----------

The clock report (``scripts/clock_report.tcl``) on cts-12, with placement parasitics at the slow corner,
gives an insertion of 2.50 to 3.67 ns from the clk pad over the 14,236 registers on clk, so a core skew of
1.17 ns, against 0.6 and 3.5 ns. The spread has one cause. The tree builder puts the clock gates, the SRAM
clock pins and the clock muxes on a macro tree of their own, and grows a separate tree behind each gate; the
registers behind the large gates (the CORDIC's 445, the lanes' accumulators and dumps at 192 each) sit a
whole subtree deeper than the free registers, and the builder's latency balance inserted no delay buffers::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 136 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 5038 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 0 delay buffers

Two trials on the same placement did not close it. A buffer at the pad, put in after the tree so that the
pad no longer drives the millimetre of wire to the root, took the latest insertion from 3.67 to 3.57 ns.
Delay cells in front of the early leaf buffers, in rounds, left the earliest registers where they were,
because they hang directly on small gated nets, and the rounds cost minutes each on 14,000 clock pins. The
next design has to move the gated subtrees' depth itself, for example by cloning the largest clock gates by
region so that each drives a shallow tree. Every SRAM clock pin arrives 0.37 to 0.76 ns before its
read-data registers, as the SRAM read timing needs.

Power grid
----------

Two analyses of our own point at the grid (sign-off's drop check has not yet run on this die). The drop at
0.42 W, with every net at activity 0.5, is 87 mV on VDD and 44 mV on VSS on grt-12, worst in the lanes'
bands on the west (runs/pictures/ir_map.png), and the current density on cts-11 puts Metal1 rails at 460 to
613% of the allowance where the lanes' grid regions meet the core grid. The lanes' regions have their own
TopMetal1 stripes, and the drop steps at their boundary, so the regions join the rest of the grid through
too little metal. The next grid drops the regions for one denser grid over the core.
