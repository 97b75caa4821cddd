run-17: grid clear of the SRAM edges, corner-scaled estimates, SRAM clocks ahead, the ECO stage in the chain
==========================================================================================================

Two lines of work ran side by side: route-17, a full flow from synthesis at 4f3fcf7 (the grid, the flow's
estimates and the SRAM clocks changed), and eco-16, the ECO stage on route-16's routed database, as a fallback
for the sign-off run.

What route-16 and signoff-16 showed, and the changes
----------------------------------------------------

- TopVia1 errors (signoff-16's back-end DRC part, 40 TV1.a and 34 TV1.b): a VDD stripe of TopMetal1 at
  x = 1,696.72 um lay astride the left edge of two SRAMs (1,701.60 um). It took both the SRAM grid's Metal5 strap
  via (via5_6_6000_2000) and the stacks of the core rails that end beside the SRAM (via5_6_2480_440), and the two
  TopVia1 arrays overlapped offset. A probe ran pdngen on route-16's floorplan and compared every pair of via
  arrays on each cut layer: 24 overlapping TopVia1 pairs at offset 10 um, none with the stripes at offset
  0.68 um, where the nearest stripes lie 0.8 um inside an SRAM or 8.2 um outside it (flow/pdn.tcl, a399e63).
- Estimates against extraction: route-16's extracted capacitance per routed micron (signoff-16's slow SPEF over
  each net's routed length) was 0.196 to 0.203 fF/um in every length class, 1.13 to 1.17 times the platform's
  0.173 fF/um; sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast one. The flow's
  estimates now take the platform's wire values with capacitance scaled per corner so, and the kit's 20 ohm
  per Via1 to Via4 cut (flow/parasitics.tcl, LAYER_PARASITICS_FILE; a399e63).
- SRAM clocks (clock_report on signoff-16: the lane 2 code SRAM and the result SRAM clocked 0.20 and 0.21 ns
  after their read-data registers): the tree step that holds back early leaves had held back six of the seven
  SRAMs' own clock buffers (their *_clkbuf*_hold buffers in route-16's netlist), undoing their advance. SRAM
  clock nets now take no part in it, and an SRAM still less than 0.35 ns ahead of its first read-data register
  on the slow estimates moves up the tree, at most three buffers (flow/clock_advance.tcl, 4f3fcf7). The margin
  covers the drift from placement estimates to extraction seen on route-16 (lane 2 code SRAM +0.15 ns on
  cts-16's estimates, -0.20 ns routed; result SRAM +0.06 and -0.21 ns).
- Clock slew (signoff-16: 469.65 ps at typical on 4 pins): the worst pin, ``u_core/u_engine/product_q[30]``,
  hung straight on an upper-level tree net (``clknet_8_236__leaf_core_clk_regs``, 0.38 pF, 230 um from its
  driver) beside three leaf buffers, and saw 0.547 ns at the slow corner. The ECO stage moves such a register
  to the nearest leaf that the net feeds when its clock pin sees more than 0.16 ns at slow: on route-16 five
  registers, all four of sign-off's among them (flow/eco.tcl).

The ECO stage (flow/eco.tcl, flow/eco.mk)
-----------------------------------------

The round on route-16 (9f3ba6d) had routed clean in 19 minutes, then stopped in its antenna repair with
GRT-0232 (routing congestion too high) after 39 nets had taken 91 diodes. With ``repair_antennas
-allow_congestion`` the diodes' global route sent rerouted nets across SRAMs, and the bounded detailed route of
the pass stuck at 181 violations (150 of 151 in the first report shorts with the SRAM grid's Metal5 straps over
the history and code SRAMs), and again at 146 once global-route capacity over the SRAMs was taken off Metal4
and Metal5. The stage now writes its routed round before any antenna pass, bounds each pass's detailed route to
20 iterations, and drops a pass that leaves routing violations (the round then keeps its routed database and
the antenna violations that check_antennas lists). Each round's result is measured in a session of its own.
The stage is part of ``make signoff`` now: sign-off, the pictures, the netlist simulations and the views read
the ECO variant's layout.

cts-17
------

4f3fcf7, eight threads. Clock gates: 4,402 clones. Early leaves held back: 7 (cts-16: 24, six of them SRAM
buffers). SRAMs, slow placement estimates, before and after the new step: the result SRAM moved up two more
buffers (2.379 to 2.024 ns against its first read-data register at 2.491 ns), the history SRAMs, lane 0 and
lane 1 one more, lane 2 none (2.071 against 2.473 ns). Test clocks: the ADC mux four buffers up, the ring mux
three. Repair on the flow SDC began at -1.895 ns (1,053 endpoints) and met setup; hold stopped at -0.30 ns with
64 hold buffers (RSZ-0064, within margin), the worst in the test-mode groups (ring registers' scan inputs from
core registers, -0.29 ns), where cts-16 had placed 827 hold buffers.

grt-17
------

No overflow after the extra iterations (9.16 m). Before repair the global-route estimates read setup -6.34 ns
and hold -0.78 ns (grt-16: -2.56 and -0.39 ns). Repair: 475 buffers in 333 nets for slew, capacitance and
fanout; setup repair to -0.297 ns (332 buffers, 595 upsized), hold repair stopped with 10 buffers (RSZ-0064);
antenna repair in three rounds (448, 30 and 7 diodes) to no violation; after it setup -1.78 ns (TNS -6.78 ns)
and hold -0.47 ns on global-route estimates.

route-17
--------

Detailed routing at 14 threads: 54,754 violations after the first iteration, none after the fifteenth, 48
minutes (the machine was shared with the ECO trial); no antenna violation by the router's check. Final stage
and GDS as in run-16 (``make gds``).

eco-16: the ECO stage on route-16
---------------------------------

One round (flow/eco.tcl of bdc6465, eight threads) on route-16's extracted
parasitics (round 0: setup -1.837 ns, hold -0.212 ns at slow, -0.232 ns at fast, recovery -0.179 ns, 24 slew
and 85 load pins, exactly sign-off's figures):

- five stray clock sinks moved to leaves; repair_design, then setup repair to +0.098 ns and hold repair to
  +0.084 ns (slow) and +0.080 ns (fast) on its estimates; 961 new or changed cells, 2,095 nets rerouted;
- detailed routing clean in 19 minutes; the antenna pass (46 nets, 97 diodes) left 346 routing violations
  after its 20 iterations and was dropped, so the round kept its routed database with 46 antenna violations;
- measured in a session of its own: setup -4.007 ns, hold -0.243 ns (slow) and -0.326 ns (fast), recovery
  -0.321 ns, 88 slew and 59 load pins.

The estimates were far from the extraction: on the worst path (``u_core/u_engine/running_sum_q[34]`` to
``sum_q[37]``) the rerouted nets carried 0.47, 0.50 and 0.39 pF on size-1 and size-2 drivers
(``fanout17597/X`` 3.14 ns of slew), so those rerouted nets were far longer than their Steiner estimates. A
probe on the round's database measured three of them: the new ``fanout17597`` net (9 pins) spans 657 um of half
perimeter and is routed over 2,283 um; ``u_core/u_engine/_04306_`` 390 and 1,809 um; ``_04490_`` 260 and 882
um, so 3.4 to 4.6 times their spans. The round's global route allowed congestion on a map where every kept
wire is a blockage and, with the SRAMs' capacity taken off, the changed nets detoured; repair had sized their
drivers for Steiner trees.

The ECO stage is therefore not part of ``make signoff``: sign-off reads the flow's own layout (98027e8). What
it needs next: a global route of the changed nets without forced congestion (the layer adjustments of 0.3 taken
off in the round, the SRAM capacity left alone), a check of each changed net's routed length against its span
before detailed routing, and repair judged on that global route (``estimate_parasitics -global_routing``)
rather than on Steiner trees.

signoff-17: the whole sign-off run on route-17
----------------------------------------------

``signoff run signoff/twrx_chip.toml -j 10 --record -D layout=build/flow/results/ihp-sg13g2/twrx_chip/base``,
started 02:57 on route-17's GDS and database (flow of 4f3fcf7, configuration of 98027e8 and earlier), in func,
shift and bist at every corner.

- Pass: lock, design, size, bench (17 of 17), structure, placement, antenna, crossings, grid, coverage, equiv,
  rtl, parasitics, macros, corners, exceptions, sdc, constrained, power (137.8 mW, the instance table's sum on
  the virus window; route-16: 137 mW), mutants, ir (VDD 8.08 mV, 0.67%; VSS 5.85 mV, 0.49%), gatesim (24 of
  24, BIST on all seven SRAMs), lvs (26 of 26).
- DRC (12,960 s): every rule item passes, the extra parts included; the back-end part shows only the kit's uncounted Pad.fR markers. The check's fourth item failed: "nothing fails under the pending row twrx_chip:drc: remove the row". The run had read signoff/pending at its start, with route-16's drc row still in it; the row was removed (6e579ab) once the back-end part showed no TopVia1 error, while the run went on.
- Last line: ``SIGNOFF FAIL twrx_chip (not signed off): 24 passed; failed: drc; open: routing, slack, clocks, electrical``. The run wrote its 17 figures to runs/signoff.csv (``--record``).
- Open, each under its pending row: slack (setup -2.174 ns in func and bist at slow, 583 endpoints, TNS
  -138.2 ns; hold -0.092 ns at fast, 16 endpoints, and -0.070 ns at slow; recovery -0.224 ns, 27 endpoints;
  shift setup +0.925 ns), electrical (14 slew pins, worst 3.97 ns against 2.507; 33 load pins at slow, worst
  408 fF), clocks (clock slew 511.28 ps at typical on 5 pins), routing top_layer (the limit that misstates the
  requirement).

Against signoff-16 the setup misses fell from 2,124 endpoints and TNS -1,227 ns to 583 and -138 ns, though the
worst path is 0.34 ns worse; hold from -0.212 to -0.092 ns; slew pins from 24 to 14 and load pins from 84 to
33. The worst setup path (runs/signoff-17-paths.txt) runs from ``u_core/u_result/record_busy`` through a
size-1 ``a221oi`` that drives 204 fF with 3.97 ns of slew, then six wire buffers, to ``sram_data_q[34]``: one
weak gate that the flow's repair left on a long wire. The recovery misses come from the core reset's tree, a chain of nine fanout
buffers from the reset synchronizer, most of them size 1, up to 1.28 ns a stage.

Own checks on signoff-17's outputs:

- clock_report: insertion met (at most 3.076 ns at slow); skew missed, 1.207 ns at slow, 0.883 typical, 0.687
  fast; every SRAM clocked ahead of its first read-data register, by 0.383 (lane 2 code SRAM) to 0.619 ns at
  slow, 0.287 to 0.386 typical, 0.210 to 0.256 fast. The bad case (two delay cells before a code SRAM's clock)
  fails as it must.
- current density at 1.25 times the power: passes, Metal1 at most 51.1% of 70% of the limit, every other layer
  under 18%; its bad case fails.
- derated timing: clock cells drop up to 17.41 mV; setup -2.176 ns at slow in func and bist, hold -0.066 ns
  (slow) and -0.094 ns (fast) in every mode, so it fails with the timing; its bad case fails.
- xprop (func and bist) and the scan shift (4 x 3,634 flops, 14,536 in all) pass on route-17's final netlist;
  both bad cases fail.

CI: ``.ci/run`` on a clean clone of 98027e8 with an empty HOME passed in 1,026 s.

DRC on route-16, alone
----------------------

``signoff run --only drc`` on route-16's GDS (its own output folder), started 00:26, ended after 13,115 s
(3 h 38 min; the extra part of 179 rules alone ran 3 h 31 min on one thread): the back-end part's TV1.a (20
items) and TV1.b (34) and nothing else. The two extra parts that signoff-16 had left unfinished (179 rules,
and LU.c) found nothing. 892 Pad.fR markers inside the pad cells are noted and not counted.

On route-17 (signoff-17) the back-end part finds only those Pad.fR markers: the TopVia1 errors are gone.

eco-17: the ECO stage on route-17, with the layers' whole capacity
-------------------------------------------------------------------

``make eco`` with flow/eco.tcl of 8840bf0 (the round's global route with layer adjustments of 0, the
SRAMs' capacity left alone; eight threads). Round 0 measured route-17 as sign-off does (setup -2.174 ns, hold
-0.070 ns slow, recovery -0.224 ns, 14 slew pins). The round moved four stray clock sinks to leaves
(``u_core/u_engine/sum_q[37]``, sign-off's worst clock slew pin, among them), repaired setup from -2.646 to
+0.104 ns and hold to +0.104/+0.080 ns on its estimates with 309 new or changed cells, rerouted 682 nets (global
route 2 minutes, detailed route clean in 15 minutes), and found 19 antenna nets; the antenna pass left 66
routing violations after 20 iterations and was dropped, so the round kept its routed database with those 19
antenna violations. Measured in its own session: setup -0.784 ns at slow (TNS -17.6 ns, from -139.9), hold met
(+0.104 ns slow, +0.076 ns fast), recovery -0.557 ns (worse, from -0.224), 8 slew and 15 load pins (from 14 and
35). So with room in the global route the estimates held far better than in eco-16; the antenna pass and the
reset tree's recovery are what the next round must mend before the stage can join the chain.

Sign-off's own checks on eco-17 (``signoff run --only slack,electrical,clocks,antenna,lvs,equiv -D
layout=build/eco/results/ihp-sg13g2/twrx_chip/eco``, its own output folder; a partial run, whose line reads SIGNOFF
FAIL for the antenna item, the rest being open under pending rows):
setup -0.784 ns in func and bist at slow on 44 endpoints (TNS -4.6 ns; ``u_core/u_engine/residual_q[33]`` to
``sum_q[37]``), hold met in every mode and corner, recovery -0.557 ns on 88 endpoints (the core reset tree),
8 slew and 14 load pins at slow, clock slew 157.06 ps on one pin at typical (``product_q[29]``), lvs (26 of 26) and equiv pass,
antenna fails on 19 nets (worst ratio 305.7 against 200). The ECO session's own measurement had read the same
setup, hold and recovery figures.
