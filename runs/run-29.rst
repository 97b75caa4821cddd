run-29: the die laid out again from an empty build, the ECO keep rule of f1b1b88, and sign-off
===============================================================================================

The build folder of run-28 did not survive a machine shut-down, so this run lays the die out again from an
empty build on f1b1b88, in /work's main checkout with the build folder on /var/cache: ``make final`` first,
then ``make signoff JOBS=8 SIGNOFF_FLAGS=--record``, which runs the ECO stage, the patch stage, the whole
sign-off command and the own checks.

f1b1b88 changes only the ECO and patch stages: the rounds stop at, and keep, a round whose only slew and load
misses are of the kinds that the patch stage clears (SRAM input pins over their slew limit, cell outputs over
their load limit), and the lock-and-legalize loop is one procedure. The flow stages up to ``6_final`` have the
content of 3188a83's, so route-29 is expected to repeat route-27.

ci-29: ``.ci/run`` on a fresh clone of f1b1b88 with an empty HOME, under nice beside the flow's placement and
clock tree stages, passed in 1,175 s.

route-29
--------

``make final`` from 02:31 to 04:36: the clock tree stage's setup repair ended at +0.054 ns on placement
estimates, global routing at -0.59 ns with no overflow, and detailed routing at 14 threads in 58 minutes with
no violations, 792,122 vias, as route-27. The ECO stage's measurement of the routed die (round 0) read
setup -1.720 ns at slow, hold +0.019 ns at fast, 48 slew, 54 load and 3 fanout pins, line for line route-27's.

eco-29
------

The ECO stage of f1b1b88 (from 04:36 to 06:48)::

    0: setup_slow -1.720 hold_slow -0.059 setup_fast 1.127 hold_fast 0.019 ... slew 48 cap 54 fanout 3
       slew_sram 0 cap_cells 54
    1: setup_slow -0.285 hold_slow -0.060 setup_fast 1.089 hold_fast -0.118 ... slew 1 cap 6 fanout 0
       slew_sram 1 cap_cells 6
    2: setup_slow 0.041 hold_slow 0.068 setup_fast 1.093 hold_fast 0.083 ... slew 1 cap 1 fanout 0
       slew_sram 1 cap_cells 1
    3: setup_slow 0.040 hold_slow 0.117 setup_fast 1.098 hold_fast 0.083 ... slew 1 cap 1 fanout 0
       slew_sram 1 cap_cells 1
    4: setup_slow -0.053 hold_slow 0.117 setup_fast 1.091 hold_fast 0.083 setup_tns -0.12 ... slew 1 cap 0
       slew_sram 1 cap_cells 0
    5: setup_slow 0.229 hold_slow 0.117 setup_fast 1.091 hold_fast 0.083 ... slew 1 cap 1 fanout 0
       slew_sram 1 cap_cells 1

Rounds 1 to 5 repeat eco-28's figures. Round 5's only slew and load misses are the kinds that the patch stage
clears, so the rounds stopped there and kept it (kept_round 5), where eco-28 ran a sixth round and fell back
to it at +0.133 ns. Round 1 again moved the ten far leaf buffers of the ring clock. Every round routed with no
violation (detailed routing 8 to 15 minutes a round; antenna passes included, 18 to 32 minutes a round). The
kept round, renamed, measured +0.229 ns setup at slow, hold +0.117 ns at slow and +0.083 ns at fast.

patch-29
--------

Two passes (06:48 to 07:14)::

    Patch 1: u_core/u_engine/u_history2/u_macro/A_DIN[35] through patch_1_0_buffer (sg13g2_buf_4)
    Patch 1: u_core/u_regs/_06743_/Y through patch_1_1_buffer (sg13g2_buf_8), net u_core/slip_threshold\[15\]
    Patch 1: diode beside u_core/u_engine/_16640_/B
    patch_1: setup_slow 0.229 hold_slow 0.117 setup_fast 1.091 hold_fast 0.083 ... slew 0 cap 1 fanout 0
    Patch 2: u_core/u_engine/u_history2/read_data\[16\]$_DFF_PN0_/Q through patch_2_0_buffer (sg13g2_buf_8)
    Patch 2: diode beside u_core/u_engine/history_return_q\[144\]$_DFF_PN0_/D
    patch_2: setup_slow 0.229 hold_slow 0.117 setup_fast 1.091 hold_fast 0.083 ... slew 0 cap 0 fanout 0

The SRAM input pin of eco-28 came back with round 5 and was cleared as in patch-28, and so was the read-data
flop behind it in the second pass; the first pass also buffered the driver of the slip threshold's bit 15
(``u_core/u_regs/_06743_``). No pass left a routing or antenna violation. The layout that sign-off reads is
patch-29: setup +0.229 ns at slow, hold +0.083 ns at fast by the stage's own extraction, no pin over its slew,
load or fanout limit.

signoff-29
----------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` went on from the patch stage into the sign-off command at 07:21.
Checks as they ended (their times in seconds from the run's start):

- lock, design 14 of 14, size, structure 6 of 6, antenna, crossings 16 of 16, placement 3 of 3, equiv 6 of 6,
  bench 17 of 17, rtl 6 of 6, grid 11 of 11, coverage 3 of 3, parasitics 3 of 3, electrical 28 of 28,
  corners 15 of 15, exceptions, constrained 26 of 26, sdc 31 of 31, macros 11 of 11: pass, by 793 s;
- slack 60 of 60 (555 s): setup +0.229 ns at the slow corner in func and bist, +2.797 ns in shift; hold
  +0.081 ns at the fast corner in every mode; recovery +1.487 ns; removal +0.679 ns;
- clocks 27 of 27 (763 s), clock slew at the typical corner included;
- power 5 of 5 (970 s): the instance table sums to 142.5 mW on the virus window, 0.80 mW of it in the SRAMs;
- lvs 26 of 26 (2213 s);
- ir 2 of 2 (3580 s): worst static drop 7.59 mV (0.63%) on VDD and 5.24 mV on VSS at the virus power, so
  9.49 and 6.55 mV at 1.25 times it, against 24 mV;
- mutants 2 of 2 (5037 s) and gatesim 24 of 24 (5106 s), bist on all seven SRAMs included;
- routing open, 5 of 6 (1985 s): top_layer reads the 28 signal ports at their bond pads on TopMetal2, as in
  every run since route-17; the tool: row stays.

Own checks on patch-29, run beside the sign-off run (``make -k clock-report clock-report-bad xprop xprop-bad
pad-list pad-list-bad signal-layers signal-layers-bad scan-sim scan-sim-bad``), each bad case failing as it
must: skew 0.487 ns at slow, 0.306 ns typical and 0.222 ns fast, insertion at most 2.702 ns, the seven SRAMs
ahead of their read-data registers by 0.693, 0.432 and 0.291 ns at the least; xprop passes in func and bist;
the pad list matches on 60 pads and doc/pad_list.csv comes out unchanged; no signal or clock shape above
Metal5 on 101,840 nets; scan shift passes on four chains of 3,636 to 3,637 flops, 14,547 in all.

Own checks that read the drop, after the ir check ended (``make -k current-density current-density-bad
derated-timing derated-timing-bad``), each bad case failing as it must:

- current density at 1.25 times the virus power: at most 36.5% of 70% of the limit (Metal1, VSS; VDD 35.5%),
  TopVia1 21.0%, every other layer under 19%;
- derated timing, each of 6,904 clock cells derated by its own drop at 1.25 times (at most 15.98 mV), on top of
  each mode's OCV: setup +0.218 ns at slow in func and bist (+0.229 ns without the derate), +2.797 ns in shift;
  hold +0.080 ns at fast in every mode.

``make picture-ir`` reads the run's report.json, which the sign-off command writes when the run ends; it
failed for want of it when tried at this point, and is run again after the run.
