# Kalgoorlie-TWRX

Kalgoorlie-TWRX is the whole die of a two-way satellite time-transfer receive demodulator in IHP SG13G2. It takes 8-bit I/Q samples at 40 MS/s from an external dual ADC, tracks up to nine stations in three correlator lanes of three contexts each, closes their carrier and code loops in one shared loop engine (CORDIC discriminator, second-order filters, phase unwrapping, integer cycles, slip check against a 128-epoch history), and keeps time-tagged records that a host reads over a daisy-chained register ring. It runs a 120 MHz core with seven SRAMs inside a 60-pad ring.

![Die](runs/pictures/layout.png)

The picture is patch-33, the routed die of the repaired RTL on the outline fixed at RTL freeze after the ECO and patch stages (382ab42, runs/run-31.rst), 2,841.92 um square with a core of 2,131.92 um: the code and history SRAMs in three rows with the lanes' logic on the west and the loop engine on the east, the clock trunk's channel between the SRAMs of each row, the result SRAM on the north-west edge, the 400 x 400 um keep-out in the north-east corner, and the pad ring. runs/pictures also holds the global-routing congestion map of grt-31 and the IR map of patch-33 from signoff-33 at 1.25 times the virus power.

**Status: not signed off. The whole sign-off run of the current layout, patch-33 (signoff-33), ends SIGNOFF OPEN: 28 checks pass, DRC and the goals (the die area among them) included, and routing stays open on its top_layer item alone, a tool: row.** The RTL carries the five repairs of a2e36f2 (runs/run-26.rst): a result read that meets a record write is answered within the four-edge ring gap, a result read with nothing waiting is judged with the read itself, a reset released while `pps` is high makes no mark, a second BIST from the pin shows DONE and FAIL at 0 until its run ends, and `START_ON_MARK` is taken for each context when its enable bit is set. The bench's power-virus window holds the toggling input alone (22.4 us). The loop engine's carrier and code steps subtract through carry-select adders (356a577). The layout of that RTL (run-31) comes from an empty build on the outline fixed at RTL freeze, which the floorplan script holds since 20faeda (core 2,131.92 um, die 2,841.92 um square, 52.1% starting utilization): global routing with no overflow, detailed routing with no violations, then the ECO stage, none of whose six rounds met its 0.15 ns setup margin at the slow corner, so it kept round 3 at +0.052 ns, then the patch stage, which gave two ring-clock registers far out on their leaves a buffer of their own (382ab42; patch-33: setup +0.052 ns at slow, hold +0.082 ns at fast by the stage's extraction, no pin over its slew, load or fanout limit). In signoff-33 on patch-33, timing (setup +0.052 ns at slow, hold +0.080 ns at fast), clock slew, electrical rules, DRC (every rule item of the main, density and extra decks), LVS, drop, power, netlist simulation, mutants, bench, coverage, equivalence, crossings, constraints and the goals (die area 8,076,510 um2, the outline's) pass, and so do the own checks (skew, SRAM clock margins, current density, derated timing, four-state reset, scan shift, pad list, signal layers, each with its bad case failing); routing's top_layer item stays open on its tool: row (runs/run-31.rst). The setup slack at slow, +0.052 ns, is thinner than the +0.229 ns of patch-29, the layout one row larger each way, whose fifth ECO round met the margin. Rows of the table below that name signoff-25, eco-24 or earlier runs are of release 1.0, which has the RTL before the repairs.

## Release 1.0

- Tag `v1.0`, on the release commit. It rests on the `make signoff` run of commit 6960dfa (signoff-25); the commits from 6960dfa to the tag change only records and notes, none of the design, flow or sign-off files.
- `signoff run signoff/twrx_chip.toml --release` (release-25): SIGNOFF FAIL, 29 checks passed, routing failed on its top_layer item alone (the tool: row). The die is therefore not signed off by the sign-off command.
- Hand-off views: `make signoff`, then `make views` (GDS with seal ring and fill, LEF, Liberty and SPEF for each corner, netlist, the mode SDCs and the derated timing report in `build/views/`); the pad list is doc/pad_list.csv (`make pad-list`), the hand-off notes doc/integration.rst.

## Targets and results

Figures come from the runs named, at the commit given; runs/ keeps their records. Rows that name signoff-33, patch-33, eco-31, route-31 or grt-31 are of the current layout, on the outline fixed at RTL freeze (382ab42); rows that name signoff-30, signoff-29, patch-29 or route-29 are of the layout before it, one row larger each way (f1b1b88); rows that name signoff-27, eco-27 or grt-27 are of an earlier layout of the same RTL (3188a83); rows that name signoff-25, eco-24 or route-24 are of release 1.0, the layout of the RTL before the repairs of a2e36f2.

| target | specification | measured | run (commit) |
|---|---|---|---|
| cells | about 33,000, with `NUM_CORRELATORS` 4 to 6 | 52,527 at 4, 54,948 at 5, 57,344 at 6 (flat count, no buffers), so 4; 81,058 in the flow's synthesis of the frozen RTL, 14,548 registers | runs/synthesis.rst (5a3afce), run-14 (864a420) |
| sample rate | 40 MS/s into all nine contexts | 40.006 MS/s | bench-26, `virus` (c1f6f8c) |
| carrier loop latency | at most 16 cycles without contention | 13 cycles | bench-26, `track` (c1f6f8c); 13 also on 356a577 (function2) |
| bench | every run passes | 12 of 12 runs, 17 of 17 items, `bist_faults`, `ring_timing` and `marks` included | bench-26 (c1f6f8c); 17 of 17 again in signoff-33 (382ab42) |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20, no survivor | bench-26 mutants (c1f6f8c); the mutants check passes again in signoff-33 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.7% of branches | bench-26 coverage (c1f6f8c); the coverage check passes again in signoff-33 |
| netlist simulation | the bench on the synthesized and final netlists | passes, 24 of 24 items, `bist` included, so BIST passes on all seven SRAMs | signoff-33 gatesim on patch-33 |
| netlist against RTL | equal | rtl passes (6 of 6) and equiv passes (6 of 6) | signoff-33 |
| placed setup, slow corner, func (trial netlist) | WNS no worse than -0.42 ns | met: worst clk path +0.001 ns (place-14), +0.029 ns (place-15) | place-14 (864a420), place-15 (8bac05c) |
| setup and hold, routed, every mode and corner | met | met: setup +0.052 ns (func and bist, slow), hold +0.080 ns (every mode, fast), recovery +2.643 ns and removal +0.446 ns (60 of 60 items); the ECO stage's own extraction read +0.052 and +0.082 ns. No ECO round met the stage's 0.15 ns setup margin, so the kept round's slack is thin (patch-29: +0.229 ns) | signoff-33 (382ab42, patch-33) |
| electrical rules | slew, capacitance, fanout | met: no pin over its slew, load or fanout limit, 28 of 28 items (route-31 before the ECO: 2, 42 and 3 pins; none left after the ECO's second round) | signoff-33 |
| clock slew | 150 ps at the typical corner | met: clocks passes, 27 of 27 items, in every mode (eco-27 had 37 ring-clock register pins over, worst 281.5 ps, behind leaf buffers that the ECO rounds now move to their registers; signoff-31 had 2 over, worst 210.57 ps, registers far out on their leaves, which the patch stage now gives a buffer of their own) | signoff-33 |
| global routing | no overflow | none (Metal2 35.1%, Metal3 34.4% used) | grt-31 (20faeda) |
| detailed routing, DRC of the router | clean | route-31: no violations, 794,594 vias (47 minutes at 14 threads); each of the ECO stage's six rounds and the patch pass routed with none, and sign-off's antenna check passes | route-31, eco-31, patch-33, signoff-33 |
| LVS | clean | passes, 26 of 26 items | signoff-33 lvs |
| DRC of the kit's decks | clean | passes, 3 of 3 items: every rule item of the main, density and extra decks; the 892 Pad.fR markers come from the kit's I/O cell and bond pad and are not counted | signoff-33 drc on patch-33 (3 h 48 min) |
| signals on Metal1 to Metal5 | no signal above Metal5 | met: no signal or clock wire or via above Metal5 on 101,229 nets; sign-off's top_layer item counts the 28 signal ports at the bond pads on TopMetal2 and stays open as a tool: row (tried again in signoff-33) | `make signal-layers` on signoff-33 |
| core skew and insertion | 0.6 ns and 3.5 ns from the pad | met: 0.531 ns at slow, 0.324 ns typical, 0.248 ns fast, insertion at most 2.783 ns (patch-29: 0.487 / 0.306 / 0.222 ns; release 1.0: 0.467 / 0.278 / 0.187 ns) | `make clock-report` on signoff-33 |
| SRAM clocks before their read-data registers | every SRAM | met: all seven ahead by 0.711 ns at the least at slow, 0.437 ns typical and 0.286 ns fast | `make clock-report` on signoff-33 |
| power | on the power-virus window | power check passes (5 of 5); its instance table sums to 143.9 mW on the 22.4 us window of the toggling input, 0.80 mW of it in the SRAMs (the kit's SRAM power tables); release 1.0 read 127.2 mW on the old 74.4 us window | signoff-33 power on patch-33 |
| static IR drop | 24 mV per rail at 1.25 x power-virus power (1.6% at its power) | met: VDD 7.30 mV (0.61%) and VSS 5.43 mV at the virus power, so 9.13 and 6.79 mV at 1.25 times it (ir 2 of 2) | signoff-33 ir on patch-33 |
| DC current density | under 70% of the limit at 1.25 x | met: at most 30.3% of 70% of the limit (Metal1, VDD; VSS 28.4%), every other layer under 27% (TopVia1 26.4%) | `make current-density` on signoff-33 |
| derated timing | met with each clock cell derated by its own drop | met: setup +0.040 ns (func and bist, slow), hold +0.079 ns (fast), each of 6,858 clock cells derated by its own drop at 1.25 times, at most 15.92 mV | `make derated-timing` on signoff-33 |
| four-state reset check | no control output unknown after reset | passes in func and bist on the final netlist | `make xprop` on patch-33 |
| scan chains | four, lengths within one | 4 chains of 3,636 to 3,637 flops, 14,547 in all; shift passes on the final netlist | `make scan-sim` on patch-33 |
| crossings | every crossing listed with its scheme | passes in func, shift and bist (16 of 16) | signoff-33 |
| constraints | sdc, constrained and exceptions clean in every mode | pass | signoff-33 |
| pad list | every pad, held to the specification's pad table | 60 pads match (28 signal, 12 core supply, 20 I/O supply), doc/pad_list.csv, each pad's line the same as release 1.0's | `make pad-list` on patch-33 |
| floorplan | 52% starting utilization, pads, keep-out, macros, chains | passes | floorplan check in CI |
| die outline | set at RTL freeze: 2,841.92 um square, at most 8,076,510 um2 | met: 8,076,510 um2 (2,841.92 um square, core 2,131.92 um); goals passes, 3 of 3 items (patch-29 had missed it at 8,098,010 um2, one row larger each way, since the floorplan script then followed the cell area) | signoff-33 goals (382ab42) |
| RTL freeze | declared, with the measured cell area | declared at 864a420: 1,278,602 um2 of cells and 993,795 um2 of SRAMs, so a core side of 2,131.92 um at 52% | run-14 synthesis |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs the design off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and ngspice (our own netlist simulations and the supply slopes), KLayout with the kit's seal ring script, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Test

CI runs `.ci/run`, which runs

    make ci

That is, side by side: the model's self-checks, our SRAM models against the kit's (`make sram-models`, with its bad case) and `signoff run signoff/twrx_chip.toml --only lock,design,bench,coverage,mutants`; and the flow through global placement with its constraint, supply and macro checks in every mode, `signoff run --early` on the placed database, and the floorplan check (`tests/check_floorplan.tcl`) on the placed database and on a database broken on purpose, where it must fail.

Other targets: `make bench` (the testbench under sign-off), `make vectors` (regenerate `tests/cases/` from the model), `make place` and `make place-report` (the flow to detailed placement and its timing per mode), `make gds` (the flow to the sealed and filled GDS), `make eco` (the ECO stage's rounds on the routed die, until one is met and six at most; a round is met with slew and load misses left only of the kinds that the patch stage clears), `make patch-gds` (the patch stage, which buffers the SRAM input pins and the drivers that the ECO's kept round leaves over their slew or load limits and gives a register far out on its clock leaf with a slow edge a buffer of its own, and its sealed and filled GDS, which is the layout that everything after it reads), `make signoff` (everything from a clean checkout, then the whole sign-off run and `make own-checks`: skew and insertion, current density, derated timing, the four-state reset check, the scan shift, the pad list and signals on Metal1 to Metal5, each with its bad case; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv), `make views` after it (GDS, LEF, Liberty and SPEF for each corner, netlist, the mode SDCs and the derated timing report in `build/views/`), `make pictures` (layout, IR map at 1.25 times the virus power with its power shares, and congestion map for runs/), and `scripts/path_excerpts.py` (the worst setup and hold path of each mode from a sign-off run's reports, for runs/).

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
