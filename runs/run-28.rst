run-28: the ring clock's far leaf buffers moved, a patch stage for the last slew and load misses, and sign-off
==========================================================================================================

signoff-27 met timing on the carry-select RTL (eco-27) but failed clock slew at the typical corner: 37 register
clock pins of the ring clock read up to 0.282 ns against 0.15 ns, behind ten leaf buffers that the tree builder
had left beside the tree's root, 240 to 350 um from their registers. 02da357 has the ECO rounds move such a leaf
buffer, with its dummy loads, to the centre of its registers. This run is that ECO stage on route-27's routed
die (3188a83's flow stages, whose stamps equal those of the later commits), then a new patch stage, then
``make signoff JOBS=8 SIGNOFF_FLAGS=--record``, in /work's main checkout with the build folder on /var/cache.

eco-28
------

Rounds 1 to 4 ran in one ``make eco-gds``, which stopped during round 5; rounds 5 and 6 were run from round 4's
saved database and parasitics with the stage's own commands. Round 5 repeated the stopped run's figures line for
line up to its global route, as the pinned thread count makes it do. The rounds (eco_figures.txt)::

    0: setup_slow -1.720 hold_slow -0.059 setup_fast 1.127 hold_fast 0.019 setup_tns -323.58 hold_tns -0.06
       recovery -0.050 removal 0.293 slew 48 cap 54 fanout 3
    1: setup_slow -0.285 hold_slow -0.060 setup_fast 1.089 hold_fast -0.118 setup_tns -8.86 hold_tns -0.20
       recovery none removal 0.333 slew 1 cap 6 fanout 0
    2: setup_slow 0.041 hold_slow 0.068 setup_fast 1.093 hold_fast 0.083 ... slew 1 cap 1 fanout 0
    3: setup_slow 0.040 hold_slow 0.117 setup_fast 1.098 hold_fast 0.083 ... slew 1 cap 1 fanout 0
    4: setup_slow -0.053 hold_slow 0.117 setup_fast 1.091 hold_fast 0.083 setup_tns -0.12 ... slew 1 cap 0
    5: setup_slow 0.229 hold_slow 0.117 setup_fast 1.091 hold_fast 0.083 ... slew 1 cap 1 fanout 0
    6: setup_slow 0.133 hold_slow 0.116 setup_fast 1.091 hold_fast 0.083 ... slew 1 cap 0 fanout 0

Round 1 moved the ten far leaf buffers (``ECO 1: 10 far leaf buffers moved to their registers``) and put six
stray sinks on leaf buffers of their own; no later round found another. The moved ring registers missed hold
at the fast corner by 0.118 ns after round 1, and round 2's hold repair met it. Every round routed with no
violation.

From round 2 on, one pin stayed over its slew limit in every round:
``u_core/u_engine/u_history2/u_macro/A_DIN[35]``, 0.60 ns against the SRAM input's 0.5952 ns at the slow
corner. Its net is driven by a buf_8 (``wire16536``) that an earlier repair had placed beside its register, 430
um from the pin. The rounds buffer the drivers of long nets, but not a driver that is already a buf_8, so they
could not clear it. No round was met, and since every round had that pin, the keep rule (ECO_KEEP) fell back to
the last round, 6, at +0.133 ns. Round 5 had the better setup (+0.229 ns) with one slew and one load pin; the
rule counts slew and load misses that the patch stage below now clears, so it could have kept round 5. That is
listed for the stage's next change.

patch-28
--------

a459709 adds a stage after the rounds (flow/patch.mk, flow/patch.tcl). Each pass reads the slew and load reports
of the measurement before it: an SRAM input pin over its slew limit gets a buf_4 beside it, a driver over its load
limit a buf_8 beside it, only the split nets are routed again, a diode goes beside any pin whose net then breaks
the antenna rule, and the ECO's own measurement session measures the result. Passes repeat until no slew or load
miss remains, three at most::

    Patch 1: u_core/u_engine/u_history2/u_macro/A_DIN[35] through patch_1_0_buffer (sg13g2_buf_4), net net16535
    patch_1: setup_slow 0.133 hold_slow 0.116 setup_fast 1.091 hold_fast 0.083 ... slew 0 cap 1 fanout 0
    Patch 2: u_core/u_engine/u_history2/read_data\[16\]$_DFF_PN0_/Q through patch_2_0_buffer (sg13g2_buf_8)
    Patch 2: diode beside u_core/u_engine/history_return_q\[144\]$_DFF_PN0_/D
    patch_2: setup_slow 0.133 hold_slow 0.116 setup_fast 1.091 hold_fast 0.083 ... slew 0 cap 0 fanout 0

Pass 1's reroute of the SRAM net left the history read-data flop beside it at 0.30 pF against its 0.30 pF limit
(the flop drives 600 um to ``history_return_q[144]``); pass 2 buffered that flop, its reroute broke the antenna
rule at the far flop (ratio 275 against 200), and the diode cleared it. Each pass took about 12 minutes, with
no routing violation.

Known weaknesses of the change: the lock-and-legalize loop of flow/patch.tcl repeats one in flow/eco.tcl, and
the header of flow/eco.mk still calls the ECO stage the last of the chain. Both are left until flow/eco.tcl or
flow/eco.mk next changes, since any edit there makes the ECO rounds run again (about 2 h 40 min).

signoff-28
----------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` on a459709 started at 01:15 and was stopped at about 02:25 when
the machine was shut down, with the ir, lvs, gatesim, mutants and drc checks still running. The checks that had
ended by then passed, but for two:

- lock, design 14 of 14, size, structure 6 of 6, bench 17 of 17, equiv 6 of 6, placement 3 of 3, antenna,
  crossings 16 of 16, coverage 3 of 3, rtl 6 of 6, grid 11 of 11, parasitics 3 of 3, electrical 28 of 28,
  corners 15 of 15, macros 11 of 11, power 5 of 5, exceptions, sdc 31 of 31, constrained 26 of 26;
- slack 60 of 60: setup +0.133 ns at the slow corner in func and bist, hold +0.081 ns at the fast corner,
  recovery +1.487 ns, removal +0.680 ns; power's instance table sums to 142.5 mW, 0.80 mW of it in the SRAMs;
- clocks failed 27 of 28, on the one item whose pending row (clock slew at the typical corner) still stood:
  the item itself passed, and sign-off fails a pending row over an item that passes. Clock slew is therefore
  met on this layout, and the row is removed;
- routing is open on its top_layer item alone (the tool: row).

Own checks on the patched layout, run beside it (``make -k`` of each with its bad case): clock-report skew
0.487 ns at slow, 0.304 ns typical and 0.222 ns fast, insertion at most 2.704 ns, the SRAMs ahead of their
read-data registers by 0.693, 0.432 and 0.291 ns at the least; xprop passes in func and bist; scan-sim
passes on four chains of 3,636 to 3,637 flops (14,547 in all); pad-list passes on 60 pads; signal-layers
passes on 101,849 nets. Each bad case failed. current-density and derated-timing read sign-off's ir output
and were not run.

ci-28: ``.ci/run`` on a fresh clone of a459709 with an empty HOME, under nice beside signoff-28, passed in
1,397 s.

The build folder did not survive the shut-down, so the next run (run-29) lays the die out again from an
empty build.
