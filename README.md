# Kalgoorlie-TWRX

Kalgoorlie-TWRX is the whole die of a two-way satellite time-transfer receive demodulator in IHP SG13G2. It takes 8-bit I/Q samples at 40 MS/s from an external dual ADC, tracks up to nine stations in three correlator lanes of three contexts each, closes their carrier and code loops in one shared loop engine (CORDIC discriminator, second-order filters, phase unwrapping, integer cycles, slip check against a 128-epoch history), and keeps time-tagged records that a host reads over a daisy-chained register ring. It runs a 120 MHz core with seven SRAMs inside a 60-pad ring.

![Die](runs/pictures/layout.png)

The picture is the routed die of run route-12 (layout of 4a91950, GDS of 9a6bba1), 2,841.92 um square with a core of 2,131.92 um: the code and history SRAMs in three rows with the lanes' logic on the west and the loop engine on the east, the result SRAM on the north-west edge, the 400 x 400 um keep-out in the north-east corner, and the pad ring. runs/pictures also holds its congestion map and the sign-off drop check's IR map.

**Status: not signed off.** The whole `signoff` run has been made once on a routed, filled and sealed GDS, route-12's, in func, shift and bist at every corner (runs/signoff-12.rst); its failing checks make it a SIGNOFF FAIL, and three parts of its DRC were still running when this was written. Function and logic pass but for the register comparison with the RTL (rtl); placement, macros, grid, parasitics, corners, power, LVS, constraints and exceptions pass; timing, electrical rules, clocks, the drop, Metal2 density, one antenna and the top-layer rule fail, as the table shows, and each miss stands in signoff/pending with its figure. Since that run the RTL has lost its equal registers (ee86029), the clock tree clones its clock gates by region, and the power grid is one grid with narrow via stacks; these were judged on trials and at global routing (runs/trials-12.rst, runs/grt-13.rst), not yet on a routed die. RTL freeze is not declared: the register comparison still fails on 661 next states of the loop engine's datapath, and the cause is open.

## Targets and results

Figures come from the runs named, at the commit given; runs/ keeps their records.

| target | specification | measured | run (commit) |
|---|---|---|---|
| cells | about 33,000, with `NUM_CORRELATORS` 4 to 6 | 52,527 at 4, 54,948 at 5, 57,344 at 6 (flat count, no buffers), so 4; 81,699 in the flow's synthesis (76,765 logic cells), 14,551 registers; 81,040 on the RTL of ee86029 | runs/synthesis.rst (5a3afce), signoff size (a853e59, ee86029) |
| sample rate | 40 MS/s into all nine contexts | 40.006 MS/s | signoff bench, `virus` (signoff-12) |
| carrier loop latency | at most 16 cycles without contention | 13 cycles | signoff bench, `track` (signoff-12) |
| bench | every run passes | 11 of 11 runs, 16 of 16 items | signoff-12; also on ee86029 |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 (96.7%), 17 of 20 (85%) | signoff-12; the same four survivors on ee86029 |
| coverage | 90% of lines and branches | passes | signoff-12; also on ee86029 |
| netlist simulation | the bench on the synthesized and final netlists | passes, 22 of 22 items, `bist` included, so BIST passes on all seven SRAMs | signoff-12 gatesim; also on the synthesis of ee86029 |
| netlist against RTL | equal | equiv passes; rtl fails: 175 registers without a partner, 973 next states unproved on route-12; 0 and 661 on the synthesis of ee86029 | signoff-12; runs/signoff-12.rst |
| placed setup, slow corner, func (trial netlist) | WNS no worse than -0.42 ns | missed: -0.53 ns (TNS -43.4 ns) | place-12 (b6941c4); signoff/pending |
| setup and hold, routed, every mode and corner | met | missed: setup -3.61 ns (func, bist, slow), recovery -0.52 ns, hold -0.28 ns (func, fast), hold -1.62 ns (shift, slow, from scan_en) | signoff-12 |
| electrical rules | slew, capacitance, fanout | missed: 606 slew pins at slow (5.14 ns worst), scan_out pads at 12 pF, 17 clock drivers over fanout 8 | signoff-12 |
| global routing | no overflow | none; 9.15 m of wire | grt-12 (9e5f37f); grt-13 overflowed and was stopped (runs/grt-13.rst) |
| detailed routing, DRC of the router | clean | no violations; one antenna left (net9620, ratio 345 against 200) | route-12, signoff-12 |
| LVS | clean | passes, 25 of 25 items | signoff-12 lvs |
| DRC of the kit's decks | clean | missed: the density deck finds Metal2 under 35% over the die and under 25% in ten 800 um windows; 98 fill-to-fill spacing errors on Metal2 to Metal5; three of the six parts of the main deck clean, two still running when this was written | signoff-12 drc |
| signals on Metal1 to Metal5 | no signal above Metal5 | no signal wire above Metal5; the 28 signal ports at the bond pads are on TopMetal2, which the configuration's rule counts | signoff-12; signoff/pending |
| core skew and insertion | 0.6 ns and 3.5 ns from the pad | missed: 1.70 ns and 3.97 ns at slow on extracted parasitics (1.29 and 2.72 ns typical, 1.02 and 1.98 ns fast); the gate clones read 0.71 and 2.85 ns in a trial on placement parasitics | signoff-12 with clock_report.tcl; trials-12 |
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
| RTL freeze | declared, with the measured cell area | not declared: the register comparison fails (above); the synthesis of ee86029 has 1,278,796 um2 of cells and 993,795 um2 of SRAMs, the same core side of 2,131.92 um at 52% | synthesis of ee86029 |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs the design off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and ngspice (our own netlist simulations and the supply slopes), KLayout with the kit's seal ring script, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Test

CI runs `.ci/run`, which runs

    make ci

That is, side by side: the model's self-checks and `signoff run signoff/twrx_chip.toml --only lock,design,bench,coverage,mutants`; and the flow through global placement with its constraint, supply and macro checks in every mode, `signoff run --early` on the placed database, and the floorplan check (`tests/check_floorplan.tcl`) on the placed database and on a database broken on purpose, where it must fail.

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
