# Kalgoorlie-TWRX

Kalgoorlie-TWRX is the whole die of a two-way satellite time-transfer receive demodulator in IHP SG13G2. It takes 8-bit I/Q samples at 40 MS/s from an external dual ADC, tracks up to nine stations in three correlator lanes of three contexts each, closes their carrier and code loops in one shared loop engine (CORDIC discriminator, second-order filters, phase unwrapping, integer cycles, slip check against a 128-epoch history), and keeps time-tagged records that a host reads over a daisy-chained register ring. It runs a 120 MHz core with seven SRAMs inside a 60-pad ring.

![Die](runs/pictures/layout.png)

The picture is the die of run route-12 after global routing (9e5f37f), 2,841.92 um square with a core of 2,131.92 um: the code and history SRAMs in three rows with the lanes' logic on the west and the loop engine on the east, the result SRAM on the north-west edge, the 400 x 400 um keep-out in the north-east corner, and the pad ring. runs/pictures also holds its congestion map and an IR map of our own.

**Status: not signed off.** The RTL, model and bench are complete and pass the function checks. The die has been placed, given its clock tree and globally routed without overflow (route-12); detailed routing reached no violations and was in its antenna repair rounds when this record was made, so no GDS has been signed off and the whole `signoff` run on the routed die is still to be made. The open items stand in signoff/pending with their figures: placed timing misses the trial netlist's target by 0.11 ns, and the clock tree and the power grid miss their targets as the table shows.

## Targets and results

Figures come from the runs named, at the commit given; runs/ keeps their records.

| target | specification | measured | run (commit) |
|---|---|---|---|
| cells | about 33,000, with `NUM_CORRELATORS` 4 to 6 | 52,527 at 4, 54,948 at 5, 57,344 at 6 (flat count, no buffers), so 4; 81,699 in the flow's synthesis (76,765 logic cells), 14,551 registers | runs/synthesis.rst (5a3afce), signoff size (a853e59) |
| sample rate | 40 MS/s into all nine contexts | 40.006 MS/s | signoff bench, `virus` (a853e59) |
| carrier loop latency | at most 16 cycles without contention | 13 cycles | signoff bench, `track` (a853e59) |
| bench | every run passes | 11 of 11 runs, 16 of 16 items | signoff bench (a853e59) |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 (96.7%), 17 of 20 (85%) | signoff mutants (a853e59) |
| coverage | 90% of lines and branches | 99.5% of lines, 98.9% of branches | signoff coverage (a853e59) |
| placed setup, slow corner, func (trial netlist) | WNS no worse than -0.42 ns | missed: -0.53 ns (TNS -43.4 ns) | place-12 (b6941c4); signoff/pending |
| setup and hold after the tree, flow SDC | met | met (0.00 ns setup, 0.05 ns hold) on placement parasitics | cts-12 (b6941c4) |
| global routing | no overflow | none; 9.15 m of wire | grt-12 (9e5f37f) |
| core skew and insertion | 0.6 ns and 3.5 ns from the pad | missed: 1.17 ns and 3.67 ns at slow on placement parasitics | cts-12, clock_report.tcl |
| SRAM clocks before their read-data registers | every SRAM | met, by 0.37 to 0.76 ns at slow | cts-12, clock_report.tcl |
| static IR drop | 24 mV per rail at 1.25 x power-virus power | not run by sign-off; our own estimate with every net at activity 0.5 (0.42 W) reads 87 mV on VDD and 44 mV on VSS, over the limit, worst in the lanes' bands | ir_map.tcl on grt-12 (9e5f37f) |
| DC current density | under 70% of the limit at 1.25 x | not run on sign-off's currents; on our own drop analysis of cts-11 Metal1 rails reach 460% of the allowance where the lanes' grid meets the core grid | current_density.py on cts-11 |
| derated timing | met with each clock cell derated by its own drop | not run on the routed die; slopes characterized (0.19%/mV for buffers at slow) | supply_slopes.py |
| BIST on the final netlist | passes on all seven SRAMs | not run (no final netlist yet); passes on the RTL and, in the four-state check, BIST ends with done and no fail on the placed netlist | bench `bist`; `make xprop` |
| four-state reset check | no control output unknown after reset | passes in func and bist (placed netlist) | `make xprop` on place-11's netlist (b6941c4) |
| scan chains | four, lengths within one | 4 x 3,637 flops, shift passes (placed netlist) | `make scan-sim` on place-11's netlist (b6941c4) |
| crossings | every crossing listed with its scheme | passes in func, shift and bist | signoff crossings on cts-11 (ba0cfc9) |
| constraints | sdc, constrained and exceptions clean in every mode | pass | signoff --early in CI |
| floorplan | 52% starting utilization, pads, keep-out, macros, chains | passes | floorplan check in CI |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs the design off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and ngspice (our own netlist simulations and the supply slopes), KLayout with the kit's seal ring script, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Test

CI runs `.ci/run`, which runs

    make ci

That is, side by side: the model's self-checks and `signoff run signoff/twrx_chip.toml --only lock,design,bench,coverage,mutants`; and the flow through global placement with its constraint, supply and macro checks in every mode, `signoff run --early` on the placed database, and the floorplan check (`tests/check_floorplan.tcl`) on the placed database and on a database broken on purpose, where it must fail.

Other targets: `make bench` (the testbench under sign-off), `make vectors` (regenerate `tests/cases/` from the model), `make place` and `make place-report` (the flow to detailed placement and its timing per mode), `make gds` (the flow to the sealed and filled GDS), `make views` (GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/views/`), `make signoff` (everything from a clean checkout, then the whole sign-off run and `make own-checks`: skew and insertion, current density, derated timing, the four-state reset check and the scan shift, each with its bad case), and `make pictures` (layout, IR map and congestion map for runs/).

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
