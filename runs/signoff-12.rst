signoff-12: the whole sign-off run on route-12
=============================================

The first whole run of ``signoff run signoff/twrx_chip.toml -j 12 --record`` on a routed, filled and sealed
die: route-12, laid out by the flow of 4a91950 (place-12, cts-12, grt-12) and streamed with the fill of
9a6bba1, run in func, shift and bist at the slow, typical and fast corners. Failing checks make it a SIGNOFF
FAIL; when this record was made its last DRC parts were still running. The figures below are the run's own
lines; signoff/pending lists each miss. The own checks ran on the run's database, parasitics and drop files
afterwards (``make own-checks`` targets, the same day).

Layout
------

- Detailed routing of grt-12: no violations after five iterations; five rounds of antenna repair found 102,
  10, 1, 1 and 1 violations, and the last net (net9620, into a history SRAM collar's command register) kept
  its violation. Fill cells, final report and GDS followed.
- The GDS stage stopped at first, because the final DEF holds only placement blockages and the fill script
  took the keep-out from the DEF's routing blockages. The fill now takes it from the database's routing
  obstructions (scripts/die_side.tcl, 9a6bba1).
- placement, macros, grid, parasitics and corners pass. routing fails one item: 28 signal nets above
  Metal5, each at its bond pad, where the die's port pin is on TopMetal2. No signal wire runs above Metal5;
  the configuration's ``top_layer`` counts ports, and the bond pads carry them (signoff/pending).
- antenna: net9620 on Metal3 at u_core/u_engine/u_history1/u_collar/command[0], ratio 344.95 against 200.
- lvs passes, 25 of 25 items, with the SRAMs, bond pads, corner and filler pad cells as black boxes.
- drc: the kit's density deck fails, since the fill left Metal2 short: global Metal2 density under 35%
  (M2.j) and ten 800 x 800 um windows of the core under 25% Metal2 and Metal2 fill (M2Fil.h). Of the six
  parts of the main deck, three finished with no errors (after 28 to 47 minutes each), and one found 98 fill
  spacing errors (59 on Metal2, 20 on Metal3, 17 on Metal4, 2 on Metal5: fill shapes 0.26 um apart where
  0.42 um is the minimum, from scripts/fill.py); the other two were still running after 95 minutes, and the
  run's verdict line was not yet written.

Function and logic
------------------

bench 16 of 16, coverage, mutants (the four known survivors), gatesim 22 of 22 on the synthesized and the
final netlist (BIST included), size, equiv, structure and crossings pass. rtl: see below.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst check
     - path
   * - func and bist, slow, setup
     - -3.61 ns; 2,469 of 30,278 endpoints miss
     - u_core/u_regs/access_address[7] to u_core/u_regs/read_data_q[12]
   * - func and bist, slow, recovery
     - -0.52 ns; 105 endpoints
     - u_core/u_core_reset_sync/stage2 to the reset pins of a lane context's registers
   * - func and bist, hold
     - -0.08 (slow), -0.22 (typical), -0.28 ns (fast)
     - a correlator's dump value into the lane's dump data register
   * - shift, hold
     - -1.62 (slow), -1.30 (typical), -1.08 ns (fast); 744 to 3,138 endpoints
     - scan_en to u_core/u_result/sram_write_q/SCE

The worst setup path runs through two weak cells that drive long wires: an sg13g2_o21ai_1 into 175 fF
(2.05 ns, slew 2.61 ns) and an sg13g2_nand4_1 into 212 fF (4.03 ns, slew 3.85 ns), in the register ring's read
multiplexer. The recovery path is the core reset's buffer tree, whose sg13g2_buf_1 stages drive up to 316 fF
(slew 1.99 ns). electrical lists 606 pins over the slew limit at the slow corner, worst 5.14 ns. These nets
were buffered at global route, where the flow SDC read -0.61 ns; on the extracted wires of the routed die,
with sign-off's 1.12 times capacitance at the slow corner, they are far slower. The scan-enable hold misses
come from the scan_en port, which the flow SDC leaves free, so the flow never repaired hold on it.

electrical also lists capacitance on the scan_out pads (12 pF of board load, over the 10 pF that their
tables reach) and fanout: 17 clock drivers over 8, the worst the root buffer behind the ADC clock mux (32).
clocks fails port skew (0.585 ns against 0.5, a register ring port register at 3.235 ns against a mean of
2.65 ns) and clock slew at the typical corner (577 ps against 150 ps, 113 pins). sdc fails the scan inputs'
input delay: the SDC gives a fifth of the period, 1.6666 ns, and the configuration asked for 1.667 ns.

Power and drop
--------------

- power passes: 101 mW on the power-virus window of the bench (1,126.4 to 1,200.9 us of the run).
- ir: VDD drops 19.8 mV (1.65%, limit 1.6%) at clkbuf_4_5_1_core_clk_regs (530.6, 1,750.7 um); VSS passes.
- Own current density (scripts/current_density.py on the run's segment currents, times 1.25, against 70% of
  the LEF limit): Metal1 rails at 211% (VDD) and 153% (VSS), worst at x = 1,138 to 1,177 um, the east edge
  of the lanes' grid regions. Every other layer is under 18%.
- Own derated timing (scripts/derated_timing.tcl): clock cells drop up to 42 mV at 1.25 times the virus
  power; the derated slacks are the sign-off misses made a little worse (setup -3.62 ns, shift hold -1.76 ns
  at slow).

Clock, on the extracted parasitics (scripts/clock_report.tcl)
--------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - skew (ns)
     - insertion (ns)
     - SRAM margin (ns)
   * - slow_1p08V_125C
     - 1.70
     - 2.27 to 3.97
     - 0.29
   * - typ_1p20V_25C
     - 1.29
     - 1.44 to 2.72
     - 0.12
   * - fast_1p32V_m40C
     - 1.02
     - 0.96 to 1.98
     - 0.03

Own netlist simulations on the final netlist: the four-state reset check passes in func and bist and fails
its bad case; the scan shift passes through the four chains of 3,637 flops and fails its bad case (14,547
flops on the chains against 14,548), once the bad case's chain walk passed the delay cells that hold repair
had put on the scan path (d0faebd).

runs/signoff-12-paths.txt holds the worst setup and hold path of each mode, copied from the run's timing
reports by scripts/path_excerpts.py.

What the next run changes
-------------------------

- Timing: an ECO stage on the routed database with sign-off's parasitics (repair_design for slew and
  capacitance, then repair_timing), the reset tree built with strong buffers, and scan_en constrained in the
  flow SDC so that hold repair covers it.
- Clock tree and grid: those of trials-12 and grt-13 (gate clones, the single grid with narrow stacks).
- scan_out: a stronger output pad, whose tables reach the 12 pF board load.
- The last antenna: a diode by ECO on the routed database.
