# Kalgoorlie-TWRX

Kalgoorlie-TWRX is the whole die of a two-way satellite time-transfer receive demodulator in IHP SG13G2. It takes 8-bit I/Q samples at 40 MS/s from an external dual ADC, tracks up to nine stations in three correlator lanes of three contexts each, closes their carrier and code loops in one shared loop engine (CORDIC discriminator, second-order filters, phase unwrapping, integer cycles, slip check against a 128-epoch history), and keeps time-tagged records that a host reads over a daisy-chained register ring. It runs a 120 MHz core with seven SRAMs inside a 60-pad ring.

![Die](runs/pictures/layout.png)

The picture is route-24, the routed die of the band-trunk tree (the flow of de3cc36, before its ECO rounds), 2,841.92 um square with a core of 2,131.92 um: the code and history SRAMs in three rows with the lanes' logic on the west and the loop engine on the east, the clock trunk's channel between the SRAMs of each row, the result SRAM on the north-west edge, the 400 x 400 um keep-out in the north-east corner, and the pad ring. runs/pictures also holds the global-routing congestion map of grt-24 and the IR map of signoff-22 (eco-22, the earlier tree) at 1.25 times the virus power.

**Status: not signed off.** The flow now builds the core clock as a band-trunk tree (runs/run-22.rst): our own trunk up the middle channel to one tap per band of logic, so that no clock net detours round an SRAM row. On its routed die, route-24 of de3cc36, the ECO stage's extraction reads a core skew of 0.469 ns at slow and 0.180 ns at fast against 0.6 ns, with insertion at most 2.720 ns; the flow's earlier tree had missed skew at 1.200 ns. The ECO rounds on route-24 and a whole sign-off run on the band-trunk layout have not yet been made, so the figures below from signoff-22 belong to the earlier tree's layout, eco-22 (the whole `make signoff` of fd04d70, runs/run-21.rst): setup +0.104 ns at slow and hold +0.072 ns at fast, recovery, slew, load and clock slew met in every mode and corner, lvs, gatesim, mutants, ir, power, antenna and every DRC deck passed, and the verdict SIGNOFF OPEN with only the routing item open. The routing top_layer item stays open as a tool: row (retried with signoff 1.6d on route-24), with the own check signal-layers in its place. Every miss stands in signoff/pending.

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
| netlist simulation | the bench on the synthesized and final netlists | passes, 24 of 24 items, `bist` included, so BIST passes on all seven SRAMs | signoff-22 gatesim on eco-22 |
| netlist against RTL | equal | rtl passes (6 of 6) and equiv passes (6 of 6) | signoff-22 |
| placed setup, slow corner, func (trial netlist) | WNS no worse than -0.42 ns | met: worst clk path +0.001 ns (place-14), +0.029 ns (place-15) | place-14 (864a420), place-15 (8bac05c) |
| setup and hold, routed, every mode and corner | met | met: setup +0.104 ns (func and bist, slow), hold +0.072 ns (shift, fast), recovery and removal met; signoff-17 had setup -2.174 ns on 583 endpoints, signoff-20 -0.251 ns on 12 | signoff-22 (fd04d70, eco-22) |
| electrical rules | slew, capacitance, fanout | met: no pin over its slew, load or fanout limit (signoff-17: 14 and 33 pins) | signoff-22 |
| clock slew | 150 ps at the typical corner | met: no clock pin over (signoff-17: 5 pins, 511 ps) | signoff-22 |
| global routing | no overflow | none; 9.16 m of wire | grt-17 (4f3fcf7) |
| detailed routing, DRC of the router | clean | route-17: no violations and no antenna violations by the router's check (48 minutes at 14 threads); each of the five ECO rounds routed with none, and sign-off's antenna check passes | route-17, eco-21, eco-22, signoff-22 |
| LVS | clean | passes, 26 of 26 items | signoff-22 lvs |
| DRC of the kit's decks | clean | eco-20: every rule item of the main, density and extra decks passes (signoff-20); eco-22: every rule item of the main, density and extra decks passes (signoff-22); Pad.fR markers come from the kit's I/O cell and bond pad and are not counted | signoff-20 drc, signoff-22 drc |
| signals on Metal1 to Metal5 | no signal above Metal5 | met: no signal or clock wire or via above Metal5 on 101,344 nets; sign-off's top_layer item counts the 28 signal ports at the bond pads on TopMetal2 and stays open as a tool: row | `make signal-layers` on signoff-22 |
| core skew and insertion | 0.6 ns and 3.5 ns from the pad | band-trunk tree: 0.469 ns at slow and 0.180 ns at fast, insertion at most 2.720 ns, on the ECO stage's extraction of route-24 (typical not extracted; no sign-off run yet); the earlier tree missed skew at 1.200 ns slow, 0.877 typical, 0.683 fast on signoff-22's extraction | `scripts/clock_report.tcl` on route-24 (de3cc36), runs/run-22.rst; `make clock-report` on signoff-22 |
| SRAM clocks before their read-data registers | every SRAM | met: band-trunk tree, all seven ahead by 0.733 ns at the least at slow and 0.287 ns at fast (route-24, ECO stage's extraction); earlier tree 0.371 ns and 0.209 ns | `scripts/clock_report.tcl` on route-24, `make clock-report` on signoff-22 |
| power | on the power-virus window | 138.3 mW, of which 78.0 mW (56%) in the clock tree and 0.20 mW in the SRAMs (the kit's SRAM power tables) | signoff-22 power |
| static IR drop | 24 mV per rail at 1.25 x power-virus power (1.6% at its power) | met: VDD 8.02 mV (0.67%) and VSS 5.82 mV at the virus power, so 10.02 and 7.27 mV at 1.25 times it | signoff-22 ir, runs/pictures/ir_map.png |
| DC current density | under 70% of the limit at 1.25 x | met: at most 54.1% of 70% of the limit (Metal1), every other layer under 18% | `make current-density` on signoff-22 |
| derated timing | met with each clock cell derated by its own drop | met: setup +0.100 ns and hold +0.071 ns with every clock cell derated by its drop at 1.25 times the virus power (up to 17.29 mV) | `make derated-timing` on signoff-22, runs/signoff-22-derated.txt |
| four-state reset check | no control output unknown after reset | passes in func and bist on the final netlist | `make xprop` on eco-22 |
| scan chains | four, lengths within one | 4 x 3,634 flops, shift passes on the final netlist | `make scan-sim` on eco-22 |
| crossings | every crossing listed with its scheme | passes in func, shift and bist | signoff-22 |
| constraints | sdc, constrained and exceptions clean in every mode | pass | signoff-22 |
| pad list | every pad, held to the specification's pad table | 60 pads match (28 signal, 12 core supply, 20 I/O supply), doc/pad_list.csv | `make pad-list` on eco-22 |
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
