place-12 and the first clock trees (cts-11, cts-12)
===================================================

cts-11 took place-11's placed database (afa9633) through the new clock tree stage. The tree-built flow SDC
creates the generated clocks of the two clock muxes, and the first repair after the tree chased this::

    1200* |  5 |  94 |  35 |  0 |  15 |  +0.0% |  -51.542 |  -172.9 |  -535.6 |  7991 | ring_sdo

The bound of 8 ns between the core, ADC and ring clock groups counted ``ring_clk_test`` (clk through the ring
clock mux) against the 50 ns output delay of ``ring_sdo``. Before the tree, a false path from clk to the
ring and ADC pins covered this, but it stood only in the branch without the mux clocks. It now covers clk
and both test clocks in either branch. The rerun repaired setup from -2.83 ns to -0.34 ns (622 flow-SDC
endpoints) and hold to -0.76 ns, all on placement parasitics.

In global routing, cts-11 showed 157 pins of the result SRAM off the routing grid (DRT-0418): that macro
stood at the core's top edge less its height, which is not on the 0.42 um track grid. It now sits on the
row grid like the others.

place-12 (b6941c4, with that fix) is the same RTL as place-11. Its placement repair ran without the pass
limit of ten::

    place-11  final |  22 | 297 |  36 | 0 | 30 | +0.0% | -2.757 | -102.6 | -5656.0 | 5676 | u_core/u_engine/u_cordic/...
    place-12  final |  26 | 382 |  51 | 0 | 47 | +0.1% | -0.614 |  -11.6 |   -69.0 |  311 | u_core/u_pps/slot_seconds[5]

The placed func figure at the slow corner, with ideal clocks (``make place-report``), is WNS -0.53 ns and
TNS -43.36 ns, from -2.70 ns and -936.85 ns at place-11. The leading paths are a CORDIC stage (the sign of
``g_stage[2].y_q`` into the next stage's adders, -0.53 ns) and the ADC slot phase into the time base's
second count (-0.49 ns). Both recur in every run since place-10. Hold at placement is -0.70 ns, the code
SRAM write data against the macro's hold with ideal clocks, which hold repair after the tree takes up.

cts-12 built the tree on place-12 with 200 um between trunk buffers (100 um in cts-11). Repair after the
tree closed setup and hold on placement parasitics::

    setup  final |  5 |  140 | 162 | 0 | 55 | +0.1% | 0.019 | 0.0 | 0.0 | 5 | ...u_dump_state_gate/u_gate/GATE
    hold   final |  0 | 2396 buffers | +1.6% | 0.050 | 0.000

=========  ===========  ==========  ========
run        setup WNS    setup TNS   hold WNS
=========  ===========  ==========  ========
place-11   -2.70        -936.85     -0.70
place-12   -0.53        -43.36      -0.70
cts-11     -0.34 (flow) -65.47      -0.76
cts-12     0.00 (flow)  0.00        0.05
=========  ===========  ==========  ========

Figures marked flow are the flow SDC's, which times all modes at once; the others are func. The trial
netlist's target of -0.42 ns at placement is missed by 0.11 ns; it stays in signoff/pending with the two
recurring paths.
