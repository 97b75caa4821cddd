# Kalgoorlie-TWRX

Kalgoorlie-TWRX is the whole die of a two-way satellite time-transfer receive demodulator in IHP SG13G2. It takes 8-bit I/Q samples at 40 MS/s from an external dual ADC, tracks up to nine stations in three correlator lanes of three contexts each, closes their carrier and code loops in one shared loop engine (CORDIC discriminator, second-order filters, phase unwrapping, integer cycles, slip check against a 128-epoch history), and keeps time-tagged records that a host reads over a daisy-chained register ring. It runs a 120 MHz core with seven SRAMs inside a 60-pad ring.

![Die](runs/pictures/layout.png)

The picture is the routed die of run route-17 (flow of 4f3fcf7), 2,841.92 um square with a core of 2,131.92 um: the code and history SRAMs in three rows with the lanes' logic on the west and the loop engine on the east, the result SRAM on the north-west edge, the 400 x 400 um keep-out in the north-east corner, and the pad ring. runs/pictures also holds the global-routing congestion map of grt-17 and the sign-off drop check's IR map of signoff-17.

**Status: not signed off.** The ECO stage is now the last stage of `make signoff`. The whole `make signoff` of dd8fab0 (signoff-20, runs/run-18.rst) on eco-20 (route-17 and two ECO rounds) read setup -0.251 ns at slow on 12 endpoints, hold and recovery met in every mode and corner, one pin over its load limit, clock slew 159.77 ps on one pin, and passed lvs, gatesim, antenna, ir (VDD 7.99 mV), power, equiv and mutants; its DRC had not ended when the session closed, so the run has no verdict line and the ECO layout's DRC is not known. Core skew is 1.197 ns against 0.6 ns. Every miss stands in signoff/pending; the routing top_layer row is a tool: row, and the own check signal-layers stands in for it.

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
| netlist simulation | the bench on the synthesized and final netlists | passes, 24 of 24 items, `bist` included, so BIST passes on all seven SRAMs | signoff-17 gatesim |
| netlist against RTL | equal | rtl passes (6 of 6) and equiv passes (6 of 6) on route-17 | signoff-17 |
| placed setup, slow corner, func (trial netlist) | WNS no worse than -0.42 ns | met: worst clk path +0.001 ns (place-14), +0.029 ns (place-15) | place-14 (864a420), place-15 (8bac05c) |
| setup and hold, routed, every mode and corner | met | missed: setup -2.174 ns (func and bist, slow, 583 endpoints, TNS -138 ns), hold -0.092 ns (fast, 16 endpoints; -0.070 ns slow), recovery -0.224 ns; shift setup met (+0.925 ns); signoff-16 had setup -1.837 ns on 2,124 endpoints and hold -0.212 ns | signoff-17 (98027e8, flow of 4f3fcf7) |
| electrical rules | slew, capacitance, fanout | missed: 14 pins over the slew limit at slow (3.97 ns worst), 33 pins over 300 fF; fanout met (signoff-16: 24 and 84) | signoff-17 |
| global routing | no overflow | none; 9.16 m of wire | grt-17 (4f3fcf7) |
| detailed routing, DRC of the router | clean | no violations and no antenna violations by the router's check, in 48 minutes at 14 threads; sign-off's antenna check passes | route-17, signoff-17 |
| LVS | clean | passes, 26 of 26 items | signoff-17 lvs |
| DRC of the kit's decks | clean | met on route-17: every rule item of the main, density and extra decks passes (route-16's 74 TopVia1 errors are gone); the check's pending-list item failed on a stale row, since removed; Pad.fR markers come from the kit's I/O cell and bond pad and are not counted | signoff-17 drc |
| signals on Metal1 to Metal5 | no signal above Metal5 | no signal wire above Metal5; the 28 signal ports at the bond pads are on TopMetal2, which the configuration's rule counts | signoff-17; signoff/pending |
| core skew and insertion | 0.6 ns and 3.5 ns from the pad | skew missed: 1.207 ns at slow, 0.883 typical, 0.687 fast on extracted parasitics (route-16: 1.024 ns); insertion met: at most 3.076 ns | signoff-17 with clock_report.tcl |
| SRAM clocks before their read-data registers | every SRAM | met: all seven ahead, by 0.383 ns at the least at slow (route-16 had two SRAMs 0.20 and 0.21 ns late) | signoff-17 with clock_report.tcl |
| power | on the power-virus window | 137.8 mW (the sum of the power check's instance table) | signoff-17 power |
| static IR drop | 24 mV per rail at 1.25 x power-virus power (1.6% at its power) | met: VDD 8.08 mV (0.67%), VSS 5.85 mV (0.49%) | signoff-17 ir |
| DC current density | under 70% of the limit at 1.25 x | met: at most 51.1% of 70% of the limit (Metal1), every other layer under 18% | current_density.py on signoff-17 |
| derated timing | met with each clock cell derated by its own drop | missed, following the timing misses (setup -2.176 ns, hold -0.066 ns at slow and -0.094 ns at fast); clock cells drop up to 17.41 mV | derated_timing.tcl on signoff-17 |
| four-state reset check | no control output unknown after reset | passes in func and bist on the final netlist | `make xprop` on route-17 |
| scan chains | four, lengths within one | 4 x 3,634 flops, shift passes on the final netlist | `make scan-sim` on route-17 |
| crossings | every crossing listed with its scheme | passes in func, shift and bist | signoff-17 |
| constraints | sdc, constrained and exceptions clean in every mode | pass | signoff-17 |
| floorplan | 52% starting utilization, pads, keep-out, macros, chains | passes | floorplan check in CI |
| RTL freeze | declared, with the measured cell area | declared at 864a420: 1,278,602 um2 of cells and 993,795 um2 of SRAMs, so a core side of 2,131.92 um at 52% | run-14 synthesis |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs the design off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and ngspice (our own netlist simulations and the supply slopes), KLayout with the kit's seal ring script, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Test

CI runs `.ci/run`, which runs

    make ci

That is, side by side: the model's self-checks, our SRAM models against the kit's (`make sram-models`, with its bad case) and `signoff run signoff/twrx_chip.toml --only lock,design,bench,coverage,mutants`; and the flow through global placement with its constraint, supply and macro checks in every mode, `signoff run --early` on the placed database, and the floorplan check (`tests/check_floorplan.tcl`) on the placed database and on a database broken on purpose, where it must fail.

Other targets: `make bench` (the testbench under sign-off), `make vectors` (regenerate `tests/cases/` from the model), `make place` and `make place-report` (the flow to detailed placement and its timing per mode), `make gds` (the flow to the sealed and filled GDS), `make eco-gds` (the ECO stage's five rounds on the routed die, and its sealed and filled GDS, which is the layout that everything after it reads), `make signoff` (everything from a clean checkout, then the whole sign-off run and `make own-checks`: skew and insertion, current density, derated timing, the four-state reset check, the scan shift, the pad list and signals on Metal1 to Metal5, each with its bad case; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv), `make views` after it (GDS, LEF, Liberty and SPEF for each corner, netlist, the mode SDCs and the derated timing report in `build/views/`), `make pictures` (layout, IR map at 1.25 times the virus power with its power shares, and congestion map for runs/), and `scripts/path_excerpts.py` (the worst setup and hold path of each mode from a sign-off run's reports, for runs/).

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
| `runs/` | the run table, a record of each run that decided something, pictures, and signoff.csv (the last whole sign-off run's figures, written by `signoff run --record`) |
