run-15: the frozen RTL with the clock tree of trials-14, through the tree; global routing stopped by the tool
==========================================================================================================

run-14's databases went with the build folder before its detailed routing ended, so run-15 starts again from
synthesis with the flow of 8bac05c: run-14's flow plus the clock gate clones clustered in eights within 80 um,
early leaves held back by a buffer (0.25 ns) and the flow SDC's 20 ns test-pin bound (trials-14). Eight
threads from synthesis (``make grt``), 2026-12-22.

Synthesis and placement
-----------------------

- Synthesis: 81,058 cells (the frozen RTL; the same count as run-14).
- repair_design at placement: 11,689 buffers in 1,566 nets (run-14: 11,667 in 1,588).
- ``make place-report``, slow corner, ideal clocks: func, shift and bist meet setup, worst clk path +0.029 ns in
  func (u_core/u_lane0/u_select_nco_code/select[2] to u_core/u_lane0/m_lead[13]); the flow SDC's worst is
  -0.082 ns (u_core/u_engine/code_ki[0] to nco_code[24]).

Clock tree (36 minutes)
-----------------------

- 110 of 120 clock gates split into 3,301 clones; macro sinks clustered in eights within 80 um (CTS-0029).
- SRAM advance: 14 clock pins one buffer earlier; the ADC and ring roots (32 loads each) split into fours; 30
  early leaves held back (registers' median 2.438 ns); the ADC mux moved up 4 levels (2.257 ns behind it) and
  the ring mux 3 (2.297 ns), against the core median of 2.440 ns.
- Pad delays: scan_en 3 cells (run-14: 4, under the 8 ns bound), each ADC data pad 6.
- Repair on the flow SDC began at -2.16 ns, TNS -302.5 ns (run-14, under the 8 ns bound: -5.17 ns, 11,765
  endpoints) and ended at setup -0.282 ns (21 endpoints, TNS -4.1 ns, a clock gate clone's GATE pin in lane 2),
  hold met (+0.050 ns) with 2,110 hold buffers.
- scripts/clock_report.tcl on 4_cts.odb, slow corner, placement parasitics: insertion 2.139 to 2.903 ns, skew
  0.765 ns against 0.6 ns (trials-14 read 0.628 ns on run-14's placement; cts-14 0.84 ns). Every SRAM clock
  arrives ahead of its read data registers, by 0.062 ns at the least (the result SRAM).
- Two macro-tree leaf nets drive nine loads (clknet_7_2__leaf_core_clk and clknet_7_80__leaf_core_clk), from
  the SRAM advance; run-14 had five.

Global routing (stopped by the tool after 1 h 55 min)
-----------------------------------------------------

- No overflow after the extra iterations, 9.12 m of wire (Metal2 35.48%, Metal3 33.87%, Metal4 13.92%, Metal5
  11.12%).
- repair_design: 419 buffers in 308 nets (363 slew, 56 fanout, 83 load violations).
- repair_timing, setup: from 2,552 endpoints to -0.047 ns (3 endpoints, u_core/u_regs/read_data_q[14]);
  grt-14 ended at -0.080 ns.
- repair_timing, hold: from -1.556 ns (937 endpoints, the history SRAMs' address pins) to -0.710 ns after 60
  iterations, when the step stopped with the tool's own error and wrote no database::

    [ERROR DRT-9419] Inst u_core/u_engine/_17238_ not found in insts_set_
    [WARNING EST-0165] Exception during parasitic update: DRT-9419.
    Error: global_route.tcl, 121 DRT-9419

  The parasitics update after a repair move asks the router's pin access for a cell that repair had
  changed; the stage's pin access ran before repair (411 s). Not yet diagnosed further; the stage ran at a
  fixed eight threads, so the same run is expected to stop the same way.

Next
----

- Global routing: keep the stage's hold repair from the router's stale pin access (for example, hold repair
  on placement estimates before global routing, or pin access after repair), then route in detail.
- The ECO stage (flow/eco.tcl) on the routed database splits the two nine-load leaf nets.
- Skew 0.765 ns on placement parasitics is over 0.6 ns.
