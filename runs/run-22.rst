run-22: the band-trunk clock tree
=================================

Core skew was the one own check still missed on eco-22 (1.200 ns at slow against 0.6 ns on signoff-22's
extraction). run-18 had traced it to the flow's tree: nets whose driver and leaves lie on opposite sides of an
SRAM row are routed round the row's end, and 3,144 registers sat below 27 such nets. This run replaces the
core clock's tree by a trunk of our own up the middle channel with one tap per band of logic
(flow/clock_bands.tcl), and takes it from the flow's placement through global routing. The flow was rebuilt
from synthesis on this machine first (1f147c8, synthesis to global route in 47 minutes), and its global route
gives the old tree's figures on the same measure.

The tree
--------

The core is cut into three bands at the middles of SRAM rows 1 and 2. From the clk pad, which lies right
below the channel at (1421, 314) um, three drive-16 repeaters run up the channel, the third of them the centre
buffer at the middle band's tap height (1495 um). A branch buffer stands halfway from the centre to each
band's tap, and the taps stand in the channel at the median height of their bands' loads (780, 1495 and
2145 um), so every tap lies five buffers below the pad and no trunk net crosses a row outside the channel. The tree builder
then builds each band's tree from its tap. Beside each tap a channel buffer on the branch net drives one
buffer at each SRAM's clock pins. Clock gates are cloned into groups of two registers (5,050 clones).

The first build (cts-22a) read 0.572 ns of skew on slow placement estimates. Its earliest register was a
free register of lane 0 at 2.284 ns and its latest a gated one of lane 0 at 2.856 ns::

    clkbuf_regs_0_/A            1.378    (tap -> register tree)
    clkbuf_leaf_92_.../A        2.155
    code_phase_n[17]/CLK        2.284

    clkbuf_0_clk_band0_tap/A    1.375    (tap -> clock gate tree)
    clkbuf_leaf_271_.../A       2.361
    ..._leaf0/A                 2.497    (our leaf buffer over a dummy load)
    u_gate_clone97/CLK          2.653
    accumulator_q[19]/CLK       2.856

Below each tap the tree builder grows one tree for the clock gate clones and one for the free registers, and
it does not see the gate's own delay (about 0.2 ns), so the gated registers come late. Our pass that gives
registers on upper tree nets a leaf buffer had also counted the builder's dummy loads as buffers, and added a
level over 286 registers that needed none. The fixes that followed:

- the subtrees below each tap, and then the bands below the centre, are balanced by drive-8 buffers in front
  of the earlier root while its middle arrival lies more than 0.06 ns ahead of the latest (one buffer in front
  of band 0's register tree; two in front of band 1 and one in front of band 2 at the branches);
- the leaf-buffer pass skips buffers that drive nothing (25 registers moved instead of 286);
- the SRAMs' own clock nets are no longer handed to the tree builder as roots;
- our buffers are named apart from their nets. On the global-route SPEF written by ``estimate_parasitics``,
  OpenSTA read the nodes of a net that shares its name with an instance as that instance's pins, and left 48
  clock drivers and 119 clock loads of the trunk unannotated.

Figures
-------

Skew and insertion are the late arrivals at the core registers in func at slow less the clk port's edge
(scripts/clock_report.tcl and the same walk over the registers). "Global route" is the SPEF written by
``estimate_parasitics -global_routing`` from each stage's database with the platform's wire RC, the same for
both trees.

.. list-table::
   :header-rows: 1

   * - run
     - parasitics
     - skew
     - 1% to 99%
     - insertion
   * - flow tree, grt of 1f147c8
     - global route
     - 1.463 ns (1.903 to 3.366)
     - 0.868 ns
     - 3.366 ns
   * - cts-22a
     - placement
     - 0.572 ns (2.284 to 2.856)
     -
     - 2.856 ns
   * - cts-22b
     - placement
     - 0.406 ns (2.374 to 2.780)
     - 0.325 ns
     - 2.780 ns
   * - grt-22 on cts-22b
     - global route
     - 0.404 ns (2.193 to 2.597)
     - 0.326 ns
     - 2.597 ns

The old tree's latest register on the same measure is a read-data register of lane 2's code SRAM, whose leaf
net ``clknet_7_42__f_core_clk`` runs from south of the row to north of it, 0.94 ns of wire. On the band tree
the latest registers are gated ones of lanes 1 and 2 in the middle band (2.60 ns) and the earliest free
registers of lane 0's SRAM collar (2.19 ns). Every SRAM is at least 0.764 ns ahead of its first read-data
register (lane 2's code SRAM). With the trunk unannotated (before the buffers were renamed) the same database
read 0.413 ns; the renamed build repeated cts-22b and grt-22 exactly, slack for slack.

Global routing of grt-22 ended with no overflow after eleven extra iterations (9.08 m of wire). Setup read
-5.83 ns before repair and -0.27 ns (TNS -4.86 ns) after it, hold +0.05 ns, against -0.297 ns after repair on
grt-17 with the old tree.

Review and second build
-----------------------

The review of the tree (*Design review*, C1 to C3) found two faults in the finishing steps. The SRAM step
ran after the band balance and moved the result SRAM's buffer onto band 2's branch net, which put band 2
0.21 ns late after balancing, and the test clock alignment had dropped every bus register behind the two
clock muxes (275 pins), because their escaped names were taken as patterns. Both were fixed, and the tree was
built again (cts-23): the alignment now counts 180 registers behind the ADC mux and 124 behind the ring mux,
and hold repair after the tree needed 1,018 buffers instead of 1,083.

cts-23 read 0.484 ns on placement estimates and grt-23 0.528 ns on its global-route SPEF, worse than cts-22b
and grt-22. With the SRAM step first, band 2 started late and band 1 took three buffers in front of its
branch, and the global routes then made band 1 the latest (2.728 ns) and band 0 the earliest (2.199 ns). The
balance measured on placement estimates does not hold once the clock nets are routed, so it now runs a second
time at the end of the global-route stage, on global routes, with each new buffer routed incrementally
(flow/route_repair.tcl). It has to follow timing repair: run ahead of it, repair_design stopped with EST-0104
(inconsistent parasitics state). In that stopped run the balance had added five buffers and brought the three
bands to 2.555 to 2.902 ns, 0.347 ns.

grt-23's worst setup path ran through two chains of 35 and 26 size-1 rebuffer cells that setup repair had
strung in the engine (-0.91 ns after repair, TNS -6.01 ns). Removing the 61 cells of chains of four or more
after repair took setup to -3.42 ns, so the chains stay, and the ECO rounds repair on extracted parasitics.

The second balance, after repair and before antenna repair, ran in grt-24 on cts-23: five buffers (in front of
band 0's register tree and band 2's register tree, two in front of band 0's branch, one in front of band 2's),
and the global-route SPEF then read 0.316 ns of skew (2.404 to 2.720 ns), insertion 2.720 ns and every SRAM
0.771 ns or more ahead. Setup read -0.72 ns after repair (TNS -7.41 ns), hold +0.01 ns, and global routing
ended with no overflow.

route-24
--------

Detailed routing of grt-24 (14 threads, 37 minutes) had no violations after its fourth iteration, and no
antenna violations by the router's check. The ECO stage's measurement of the routed die (round 0, OpenRCX with
sign-off's capacitance scaling, 6_0_eco_0.log)::

    ECO figures 0: setup_slow -1.053 hold_slow 0.095 setup_fast 1.410 hold_fast 0.076 setup_tns -418.38
                   hold_tns 0.00 recovery -0.163 removal 0.269 slew 2 cap 33 fanout 3

scripts/clock_report.tcl on 6_final.odb with the same SPEFs:

.. list-table::
   :header-rows: 1

   * - corner
     - skew
     - insertion
     - SRAMs ahead by at least
   * - slow, route-24 (band-trunk tree)
     - 0.469 ns (2.252 to 2.720)
     - 2.720 ns
     - 0.733 ns
   * - fast, route-24
     - 0.180 ns (0.943 to 1.123)
     - 1.123 ns
     - 0.287 ns
   * - slow, signoff-22 on eco-22 (the flow's tree)
     - 1.200 ns
     - 3.088 ns
     - 0.371 ns

The latest registers are gated ones of lanes 1 and 2 in the middle band (2.72 ns) and the earliest gated ones
of lane 2 in the top band (2.25 ns); 98% of the registers lie within 0.366 ns. The skew grew by 0.15 ns from
the global-route estimate to extraction, and the typical corner has not been extracted. Setup at slow
(-1.053 ns, against -2.174 ns on route-17 at sign-off) is left to the ECO rounds.

The routing group of sign-off, run alone on route-24 with signoff 1.6d, again reports the 28 signal ports
at their bond pads on TopMetal2 under top_layer and passes its other five items, so the tool: row stands.

ECO on route-24
---------------

The first start of the ECO stage on route-24 (eco-24a, 12 threads) was stopped after its second round::

    ECO figures 1: setup_slow -0.977 hold_slow 0.079 ... setup_tns -58.58 ... recovery none ... slew 9 cap 12 fanout 3
    ECO figures 2: setup_slow 0.131 hold_slow 0.089 setup_fast 1.383 hold_fast 0.083 setup_tns 0.00 hold_tns 0.00
                   recovery none removal 0.264 slew 0 cap 0 fanout 3

Setup, hold, slew and load were met after two rounds (eco-21 needed three on the earlier tree), but three
nets inside the engine's adders kept nine loads each, such as ``u_core/u_engine/u_cycles_adder/_10_``
(an inv_2 driving eight nand3_1 and a nand2_2), and sign-off holds every net to 8. A second start with
``set_max_fanout 8`` on the design ahead of the rounds' repair_design gave exactly the same figures in its
first round (repair_design found 59 fanout violations both times, and the three nets stayed), so the
change was taken back and the start stopped. OpenSTA's own fanout check on eco-24a's second round lists one
pin (``fanout17160/X``, 9 against 8) and not these three nets, so the rounds' repair never sees them. They
need an explicit split in the ECO, as the clock drivers over the limit get, or the cause found in the
limits that the timer reads; that is the next change to the stage.

Not run in this session: the whole sign-off run on the band-trunk layout, and so DRC, LVS, IR drop, the
derated timing and the netlist simulations on it. No ECO round on route-24 has therefore been completed with all five rounds.

CI (``.ci/run``) on a clean clone of 5e8f9aa with an empty HOME passed in 31 minutes, run at low priority
beside detailed routing. The layout picture in runs/pictures is now route-24, and the congestion map grt-24
(no gcell over capacity; Metal4 and Metal5 have 13% and 11% of their tracks free).
