# Kalgoorlie-TWRX

Kalgoorlie-TWRX is the whole die of a two-way satellite time-transfer receive demodulator in IHP SG13G2. It takes 8-bit I/Q samples at 40 MS/s from an external dual ADC, tracks up to nine stations in three correlator lanes of three contexts each, closes their carrier and code loops in one shared loop engine (CORDIC discriminator, second-order filters, phase unwrapping, integer cycles, slip check against a 128-epoch history), and keeps time-tagged records that a host reads over a daisy-chained register ring. It runs a 120 MHz core with seven SRAMs inside a 60-pad ring.

![Die](runs/pictures/layout.png)

The picture is the routed die of run route-12 (layout of 4a91950, GDS of 9a6bba1), 2,841.92 um square with a core of 2,131.92 um: the code and history SRAMs in three rows with the lanes' logic on the west and the loop engine on the east, the result SRAM on the north-west edge, the 400 x 400 um keep-out in the north-east corner, and the pad ring. runs/pictures also holds the sign-off drop check's IR map of route-12 and the global-routing congestion map of grt-14.

**Status: not signed off.** The whole `signoff` run has been made once on a routed, filled and sealed GDS, route-12's, in func, shift and bist at every corner (runs/signoff-12.rst); its failing checks make it a SIGNOFF FAIL, and each miss stands in signoff/pending with its figure. The RTL is frozen at 864a420. Since route-12, the register comparison passes on the synthesis, every mutant is caught, the clock tree clones its gates and balances the test clocks, the power grid is one grid with narrow via stacks, repair aims inside the slew and load limits, scan_out has the 16 mA pad, and the fill passes the density deck on route-12's GDS. run-14 took all of this through placement, the clock tree and global routing without overflow (runs/run-14.rst), and its databases were lost before detailed routing ended. run-15 (8bac05c, runs/run-15.rst), with the clock tree of trials-14, met placement, built the tree (skew 0.765 ns on placement parasitics) and routed globally without overflow to setup -0.047 ns, but its global routing step stopped with the tool's error DRT-9419 during hold repair and wrote no database; nothing of run-15 is routed in detail or signed off. An ECO stage on the routed database with the kit's extraction (flow/eco.tcl, `make eco`) is written but has not yet ended in a clean detailed route, so `make signoff` does not use it.

## Targets and results

Figures come from the runs named, at the commit given; runs/ keeps their records.

| target | specification | measured | run (commit) |
|---|---|---|---|
| cells | about 33,000, with `NUM_CORRELATORS` 4 to 6 | 52,527 at 4, 54,948 at 5, 57,344 at 6 (flat count, no buffers), so 4; 81,058 in the flow's synthesis of the frozen RTL, 14,548 registers | runs/synthesis.rst (5a3afce), run-14 (864a420) |
| sample rate | 40 MS/s into all nine contexts | 40.006 MS/s | signoff bench, `virus` (da1557c) |
| carrier loop latency | at most 16 cycles without contention | 13 cycles | signoff bench, `track` (da1557c) |
| bench | every run passes | 12 of 12 runs, 17 of 17 items, `bist_faults` included | signoff bench on da1557c |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20, no survivor | signoff mutants on da1557c |
| coverage | 90% of lines and branches | passes | signoff coverage on da1557c |
| netlist simulation | the bench on the synthesized and final netlists | passes, 22 of 22 items, `bist` included, so BIST passes on all seven SRAMs | signoff-12 gatesim; also on the synthesis of ee86029 |
| netlist against RTL | equal | rtl passes on the synthesis of the frozen RTL, 14,548 of 14,548 next states; equiv passed on route-12 | signoff rtl on run-14's synthesis (864a420); signoff-12 |
| placed setup, slow corner, func (trial netlist) | WNS no worse than -0.42 ns | met: worst clk path +0.001 ns (place-14), +0.029 ns (place-15) | place-14 (864a420), place-15 (8bac05c) |
| setup and hold, routed, every mode and corner | met | missed: setup -3.61 ns (func, bist, slow), recovery -0.52 ns, hold -0.28 ns (func, fast), hold -1.62 ns (shift, slow, from scan_en) | signoff-12 |
| electrical rules | slew, capacitance, fanout | missed: 606 slew pins at slow (5.14 ns worst), scan_out pads at 12 pF, 17 clock drivers over fanout 8 | signoff-12 |
| global routing | no overflow | none; 9.10 m of wire (grt-14), 9.12 m (grt-15, whose hold repair then stopped with the tool's DRT-9419 and wrote no database) | grt-14 (3a625b1), grt-15 (8bac05c); grt-13 overflowed and was stopped (runs/grt-13.rst) |
| detailed routing, DRC of the router | clean | no violations; one antenna left (net9620, ratio 345 against 200) | route-12, signoff-12 |
| LVS | clean | passes, 25 of 25 items | signoff-12 lvs |
| DRC of the kit's decks | clean | missed on route-12: the density deck found Metal2 under 35% over the die and under 25% in ten 800 um windows, and 98 fill-to-fill spacing errors on Metal2 to Metal5; two of the six parts of the main deck did not finish. With the new fill on route-12's GDS, the density part of `signoff run --only drc` finds nothing (Metal2 40.15%) and the kit's fill spacing rules, run directly, find nothing; Pad.fR markers come from the kit's I/O cell and bond pad, which sign-off notes and does not count | signoff-12 drc; fill of b682410 |
| signals on Metal1 to Metal5 | no signal above Metal5 | no signal wire above Metal5; the 28 signal ports at the bond pads are on TopMetal2, which the configuration's rule counts | signoff-12; signoff/pending |
| core skew and insertion | 0.6 ns and 3.5 ns from the pad | missed: 1.70 ns and 3.97 ns at slow on extracted parasitics (1.29 and 2.72 ns typical, 1.02 and 1.98 ns fast) on route-12; run-14's tree reads 0.84 and 2.91 ns on placement parasitics, with 98% of the registers within 0.52 ns, run-15's 0.765 and 2.90 ns | signoff-12 with clock_report.tcl; cts-14; cts-15 (8bac05c) |
| SRAM clocks before their read-data registers | every SRAM | met, by 0.29 ns (slow), 0.12 ns (typical), 0.03 ns (fast) | signoff-12 with clock_report.tcl |
| power | on the power-virus window | 101 mW | signoff-12 power |
| static IR drop | 24 mV per rail at 1.25 x power-virus power (1.6% at its power) | missed on VDD: 19.8 mV (1.65%); VSS passes; the next grid estimates 18.2 mV at four times that power | signoff-12 ir; trials-12 |
| DC current density | under 70% of the limit at 1.25 x | missed: Metal1 rails at 211% (VDD) and 153% (VSS) at the lanes' grid regions; every other layer under 18% | current_density.py on signoff-12 |
| derated timing | met with each clock cell derated by its own drop | missed, following the timing misses (setup -3.62 ns, shift hold -1.76 ns at slow) | derated_timing.tcl on signoff-12 |
| four-state reset check | no control output unknown after reset | passes in func and bist on the final netlist | `make xprop` on route-12 |
| scan chains | four, lengths within one | 4 x 3,637 flops, shift passes on the final netlist | `make scan-sim` on route-12 |
| crossings | every crossing listed with its scheme | passes in func, shift and bist | signoff-12 |
| constraints | sdc, constrained and exceptions clean in every mode | constrained and exceptions pass; sdc missed the scan inputs' 1.667 ns budget by the SDC's 1.6666 ns, since set to 1.6666 ns in the configuration | signoff-12 |
| floorplan | 52% starting utilization, pads, keep-out, macros, chains | passes | floorplan check in CI |
| RTL freeze | declared, with the measured cell area | declared at 864a420: 1,278,602 um2 of cells and 993,795 um2 of SRAMs, so a core side of 2,131.92 um at 52% | run-14 synthesis |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs the design off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and ngspice (our own netlist simulations and the supply slopes), KLayout with the kit's seal ring script, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Test

CI runs `.ci/run`, which runs

    make ci

That is, side by side: the model's self-checks, our SRAM models against the kit's (`make sram-models`, with its bad case) and `signoff run signoff/twrx_chip.toml --only lock,design,bench,coverage,mutants`; and the flow through global placement with its constraint, supply and macro checks in every mode, `signoff run --early` on the placed database, and the floorplan check (`tests/check_floorplan.tcl`) on the placed database and on a database broken on purpose, where it must fail.

Other targets: `make bench` (the testbench under sign-off), `make vectors` (regenerate `tests/cases/` from the model), `make place` and `make place-report` (the flow to detailed placement and its timing per mode), `make gds` (the flow to the sealed and filled GDS), `make views` (GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/views/`), `make signoff` (everything from a clean checkout, then the whole sign-off run and `make own-checks`: skew and insertion, current density, derated timing, the four-state reset check and the scan shift, each with its bad case), `make pictures` (layout, IR map and congestion map for runs/), and `scripts/path_excerpts.py` (the worst setup and hold path of each mode from a sign-off run's reports, for runs/).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `twrx_chip` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model, its self-checks and the vector generator |
| `tests/cases/` | generated vectors and the floorplan check's bad case |
| `constraints/` | SDC for the functional, scan and BIST modes, and the flow's own |
| `flow/` | ORFS configuration and our Tcl: floorplan, pads, macros, power grid, scan, routing settings |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | the run table, a record of each run that decided something, and pictures |
