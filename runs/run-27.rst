run-27: the carry-select subtractors laid out, and the whole sign-off of the repaired RTL
========================================================================================

run-26 laid out the repaired RTL (a2e36f2), and its ECO stage stopped at -0.728 ns on the loop engine's phase
subtractor. 356a577 makes the engine's carrier and code steps subtract through carry-select adders. This run
lays that RTL out and runs ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` on it, in /work's main checkout with
the build folder on /var/cache. Placement and the tree stage's inputs were taken from place-27's build, whose
stage stamps are the same content (the commits after 356a577 change records, README and pending only); every
stage from the clock tree on ran in this run.

ci-27
-----

``.ci/run`` on a fresh clone of 3188a83 with an empty HOME, under nice beside the clock tree stage: passed in
1528 s. Again on 3a75044, which holds the two ECO changes, beside the sign-off run, the trial-28 ECO stage and
the own checks: passed in 3883 s (ci-27b). The commits after it change records, README and the generated pad
list only.

cts-27 and grt-27
-----------------

The clock tree stage (35.5 min) ended its setup repair at +0.054 ns on placement estimates, the same as in the
place-27 clone, and its hold repair at +0.050 ns. Before the global-route repair the die read -5.17 ns (route-26:
-4.77 ns); the repair took the estimates to -0.000 ns, four chains of single-load buffers (77 buffers) were
taken out after it, and after the incremental route and the clock subtrees' adjustment the stage ended at
-0.59 ns with hold at +0.01 ns (grt-26: -1.36 ns). No overflow; 9.11 m of wire; 26 min.

route-27
--------

Detailed routing at 14 threads converged to no violations in 64 min, with 7.10 m of wire and 792,122 vias.
The ECO stage's measurement of the routed die (round 0, its own extraction) read::

    0: setup_slow -1.720 hold_slow -0.059 setup_fast 1.127 hold_fast 0.019 setup_tns -323.58 hold_tns -0.06
       recovery -0.050 removal 0.293 slew 48 cap 54 fanout 3

Its worst paths end at the gates of lane 0's word clock gates, behind a nor2_2 and an inv_1 that each drive
over 0.2 pF with 1.3 to 1.5 ns of slew; those are slew and load misses, which each round's repair_design takes
first. The phase and code steps are no longer among the violated paths.

eco-27
------

The rounds (build/eco/reports/.../eco_figures.txt)::

    0: setup_slow -1.720 hold_slow -0.059 setup_fast 1.127 hold_fast 0.019 setup_tns -323.58 hold_tns -0.06
       recovery -0.050 removal 0.293 slew 48 cap 54 fanout 3
    1: setup_slow -0.588 hold_slow -0.063 setup_fast 1.094 hold_fast 0.035 setup_tns -9.47 hold_tns -0.06
       recovery none removal 0.268 slew 2 cap 3 fanout 0
    2: setup_slow 0.067 hold_slow 0.060 setup_fast 1.091 hold_fast 0.080 setup_tns 0.00 hold_tns 0.00
       recovery none removal 0.266 slew 0 cap 1 fanout 0
    3: setup_slow 0.102 hold_slow 0.084 setup_fast 1.091 hold_fast 0.080 setup_tns 0.00 hold_tns 0.00
       recovery none removal 0.267 slew 0 cap 0 fanout 0
    4: setup_slow -0.079 hold_slow 0.086 setup_fast 1.092 hold_fast 0.080 setup_tns -1.02 hold_tns 0.00
       recovery none removal 0.268 slew 0 cap 0 fanout 0
    5: setup_slow -0.049 hold_slow 0.084 setup_fast 1.092 hold_fast 0.080 setup_tns -0.05 hold_tns 0.00
       recovery none removal 0.268 slew 0 cap 0 fanout 0
    6: setup_slow 0.207 hold_slow 0.084 setup_fast 1.092 hold_fast 0.080 setup_tns 0.00 hold_tns 0.00
       recovery none removal 0.271 slew 0 cap 0 fanout 0
    final: setup_slow 0.183 hold_slow 0.084 setup_fast 1.092 hold_fast 0.080 setup_tns 0.00 hold_tns 0.00
       recovery none removal 0.271 slew 0 cap 0 fanout 0

("recovery none": no recovery path is left in the measurement's report.) Round 6 is the first met round,
and the stage kept it; the renamed result measures +0.183 ns. The stage took 2 h 11 min (16:55 to 19:06):
rounds 1 to 6 took 42, 23, 23, 14, 13 and 11 minutes.

Round 1 ended its setup repair at +0.105 ns on its estimates; routed, its worst path is the CORDIC input's
magnitude adder into ``magnitude_i_q[22]``, from ``lane_select_q[0]`` through a buf_2 that drives 0.51 pF with
1.57 ns of slew (one of the round's two slew misses), launched 0.59 ns later than it is captured. Its one hold
miss, -0.063 ns at the slow corner, is ``u_core/u_adc/entry[35]`` into ``u_core/u_regs/fifo_overflow``.

Round 2 met setup and hold at both corners but not the stage's margin of 0.15 ns at the slow corner, and left
one pin over its load limit; its worst setup path is the same magnitude adder (+0.067 ns), its worst hold
path ``entry[107]`` into ``fifo_overflow`` (+0.060 ns at the slow corner).

Round 3 read +0.102 ns with everything else met, short of the 0.15 ns margin. Round 4 repairs setup to a
larger margin and buffers the slow drivers of near-critical paths; it ended at -0.079 ns on the register
file's writes from ``access_data[15]`` (``code_data_low``, ``config_code_freq``, ``config_carrier_freq``), and
round 5 at -0.049 ns on the fifo read reset's synchronizer input into ``u_read_ready_sync/stage1``, a 5 ns
``set_max_delay`` path behind six hold delay cells. Round 6 then met at +0.207 ns. The stage used to keep the
last round when none was met, which could have thrown away a better earlier round; it now keeps the round with
the best setup at the slow corner among those that meet the other items (983820b, ``ECO_KEEP``, with
``kept_round`` in the results). On this run's rounds that is round 6, as it was under the rule the run started
with, so the layout is the same under both; ``ECO_KEEP`` picks round 3 from rounds 0 to 5 and round 2 from
rounds 0 to 2 (with round 1's hold and round 2's load missed, the last), and fails on a measurement with no
round after 0.

signoff-27: the whole sign-off run on eco-27
--------------------------------------------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` went on from the ECO stage into the GDS (streamed 19:15) and
the sign-off run. Its timing checks read the layout met: ``slack`` passes 60 of 60 items and ``corners`` 15 of
15, with setup at +0.183 ns at the slow corner in func and bist (``u_core/u_lane2/dump_data[37]``), hold at
+0.081 ns at the fast corner in every mode (``u_core/u_ring/u_sample_ready_sync/q``), recovery +1.490 ns and
removal +0.781 ns (the run's timing/*/sta.tsv). The layout_timing row left signoff/pending.

``clocks`` failed on clock slew at the typical corner in all three modes::

    FAIL  clocks       24 of 27 items passed, 973 s
            fail slew/func/typ_1p20V_25C: 281.54 ps (at most 150), u_core/u_ring/request_address[9]$_DFFE_PN0P_/CLK;
              37 of 14547 pins over

All 37 pins are ring-clock registers of ``u_ring`` and ``u_ring_reset_sync``, on ten leaf nets
(``clknet_5_{0,1,2,3,8,9,10,12,14,15}__leaf_u_core/ring_clock``). Each leaf buffer (a buf_16) sits at the
north edge beside the ring tree's root, y = 1,971 to 1,979 um, while its three or four registers lie at
y = 1,688 to 1,740 um; ``clknet_5_10__leaf`` carries 0.298 pF of wire, and its buffer's output slew of 0.044 ns
becomes 0.281 ns at the registers (typical corner, sign-off's parasitics). At the slow corner the same pins read
up to 0.346 ns. The ECO rounds' own clock repairs move registers hung on upper tree nets (stray sinks) but
left leaf nets alone, and the stage's measurement counts slew only against the Liberty limits, so eco-27's
rounds never saw it. signoff-25's layout had no clock pin over the limit.

The ECO rounds now also move such a leaf buffer, with the tree builder's dummy loads on its net, to the centre
of its registers when one of them sees more than 0.15 ns at the slow corner and the centre lies more than
30 um away (02da357). Run on eco-27's final database with sign-off's slow parasitics, the rule picks exactly
those ten buffers, 241 to 349 um from their registers, and no other net; before dummy loads were allowed
for, two leaves with an inverter dummy load (``clkload12``) were passed over. A row for the clock slew items
stands in signoff/pending until a layout with that change is signed off.

The other checks of signoff-27 that had ended at 21:05: lvs 26 of 26, power 5 of 5 (its instance table,
power/instances.tsv, sums to 142.5 mW with 0.80 mW in the SRAMs; power-26 on route-26 read 139.8 mW), bench
17 of 17, coverage, equiv, rtl, crossings, sdc, constrained, exceptions, placement, grid, macros and antenna;
routing is open on its top_layer item alone (the tool: row). The drop, netlist simulation, mutant and DRC
checks were still running, slowed by the runs beside them.

Own checks on signoff-27's output, run beside it (``make -k clock-report clock-report-bad xprop xprop-bad
scan-sim scan-sim-bad pad-list pad-list-bad signal-layers signal-layers-bad``): clock-report passes at every
corner (skew 0.501 ns at slow, 0.314 ns typical, 0.230 ns fast; insertion at most 2.716 ns; all seven SRAMs
ahead of their read-data registers by 0.693, 0.432 and 0.291 ns at the least), and its bad case fails; xprop
passes in func and bist, and its bad case fails.

trial-28: the ECO stage of 02da357
----------------------------------

The ECO stage with the leaf-buffer move runs in a clone of 02da357 (/work/trial28) on a copy of this run's
flow stages, whose stamps are the same. Round 1 moved the same ten buffers and read::

    1: setup_slow -0.285 hold_slow -0.060 setup_fast 1.089 hold_fast -0.118 setup_tns -8.86 hold_tns -0.20
       recovery none removal 0.333 slew 1 cap 6 fanout 0

Its hold misses are on the moved registers of ``u_ring`` (``access_address[7]`` into ``request_address[5]``,
-0.118 ns at the fast corner), which now see the ring clock later; the later rounds repair hold.

Own checks that read the drop, after signoff-27's ir check ended (``make -k current-density
current-density-bad derated-timing derated-timing-bad``):

- drop (signoff-27 ir, VDD.log and VSS.log): worst 7.59 mV on VDD and 5.24 mV on VSS at the virus power, so
  9.49 and 6.55 mV at 1.25 times it, against 24 mV;
- current density at 1.25 times: at most 36.5% of 70% of the limit (Metal1, VSS; VDD 35.5%), every other
  layer under 22%; the bad case fails;
- derated timing, each of 6,904 clock cells derated by its own drop at 1.25 times (at most 15.98 mV): setup
  +0.17 ns at the slow corner in func and bist, hold +0.080 ns at the fast corner; the bad case fails.

make scan-sim and scan-sim-bad, in the first batch beside the sign-off run, the ECO stage of trial-28 and CI,
both failed by the 900 s time-out of the simulation. Run again with the load lower, scan-sim passed (four
chains of 3,636 to 3,637 flops, 14,547 in all), and scan-sim-bad failed on its broken chain as it must. make pad-list passes and its bad case fails; doc/pad_list.csv
was written again from eco-27. make signal-layers passes on 101,806 nets and its bad case fails.

signoff-27 had also passed ir (2 of 2), mutants (2 of 2) and gatesim (24 of 24) by 21:25. Its drc check,
with the kit's extra decks, had not ended when this record was last written, so the run's verdict, its
record item and runs/signoff.csv are not renewed.

trial-28 round 2::

    2: setup_slow 0.041 hold_slow 0.068 setup_fast 1.093 hold_fast 0.083 setup_tns 0.00 hold_tns 0.00
       recovery none removal 0.336 slew 1 cap 1 fanout 0
