# Kalgoorlie-TWRX

Kalgoorlie-TWRX is the whole die of a two-way satellite time-transfer receive demodulator in IHP SG13G2. It takes 8-bit I/Q samples at 40 MS/s from an external dual ADC, tracks up to nine stations in three correlator lanes of three contexts each, closes their carrier and code loops in one shared loop engine (CORDIC discriminator, second-order filters, phase unwrapping, integer cycles, slip check against a 128-epoch history), and keeps time-tagged records that a host reads over a daisy-chained register ring. It runs a 120 MHz core with seven SRAMs inside a 60-pad ring.

![Placed die](runs/pictures/place.png)

The picture is the placed die of run place-11 (afa9633), 2,841.92 um square with a core of 2,131.92 um: the code and history SRAMs in three rows with the lanes' logic on the west and the loop engine on the east, the result SRAM on the north-west edge, the 400 x 400 um keep-out in the north-east corner, and the pad ring.

**Status: not signed off.** The RTL, model and bench are complete and pass; the die is placed but misses the placed timing target by about 1.5 to 2.3 ns. Clock tree, routing, GDS and the whole sign-off run are the next work, and no `signoff` run beyond `--only` and `--early` has been made.

## Targets and results

Figures come from the runs named, at the commit given; runs/ keeps their records. Nothing has been routed yet, so every layout and sign-off target below placement is still open.

| target | specification | measured | run (commit) |
|---|---|---|---|
| cells | about 33,000, with `NUM_CORRELATORS` 4 to 6 | 52,527 at 4, 54,948 at 5, 57,344 at 6 (flat count, no buffers), so 4; 76,689 in the flow's synthesis without ABC buffers | runs/synthesis.rst (5a3afce), place-08 (99abf91) |
| sample rate | 40 MS/s into all nine contexts | 40.006 MS/s | bench `virus` (8a2f5fe) |
| carrier loop latency | at most 16 cycles without contention | 13 cycles | bench `track` (8a2f5fe) |
| bench | every run passes | 11 of 11 runs pass in 60 s | signoff bench (8a2f5fe) |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | signoff mutants (e1f4b67) |
| coverage | 90% of lines and branches | passes (3 of 3 items) | signoff coverage (8a2f5fe) |
| placed setup, slow corner, func (trial netlist) | WNS no worse than -0.42 ns | missed: -1.46 ns at best, -2.70 ns on the current RTL | place-07 (e1f4b67), place-11 (afa9633); signoff/pending |
| setup and hold in every mode, slow and fast, 5% OCV | met | not run (needs the routed die) | |
| static IR drop | 24 mV per rail at 1.25 x power-virus power | not run | |
| DC current density | under 70% of the limit | not run | |
| core skew and insertion | 0.6 ns and 3.5 ns from the pad | not run (no clock tree yet) | |
| derated timing | met with each clock cell derated by its own drop | not run | |
| BIST on the final netlist | passes on all seven SRAMs | passes on the RTL (bench `bist`); netlists not yet simulated | |
| constraints | sdc, constrained and exceptions clean in every mode | pass | signoff --early on place-05's database (db4453a) |
| floorplan | 52% starting utilization, pads, keep-out, macros, chains | passes; 58.7% placed, chains of 3,595 to 3,620 flops | floorplan check on place-07 and place-08 |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs the design off. Besides it: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys with `read_slang`, Verilator, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Test

CI runs `.ci/run`, which runs

    make ci

That is, side by side: the model's self-checks and `signoff run signoff/twrx_chip.toml --only lock,design,bench,coverage,mutants`; and the flow through global placement with its constraint, supply and macro checks in every mode, `signoff run --early` on the placed database, and the floorplan check (`tests/check_floorplan.tcl`) on the placed database and on a database broken on purpose, where it must fail.

Other targets: `make bench` (the testbench under sign-off), `make vectors` (regenerate `tests/cases/` from the model), `make place` and `make place-report` (the flow to detailed placement and its timing per mode), `make signoff` (everything, then the whole sign-off run).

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
