run-18: the ECO stage in the chain, reset trees, and the causes of the remaining misses
=========================================================================================

route-17 stays the routed database. The ECO stage was mended and made the last stage of ``make signoff``
(eco-18, two rounds on route-17), and the whole sign-off run was made on its layout (signoff-18). Beside it,
the remaining misses were traced to their causes on route-17's extraction, and the fixes were tried at the
tree stage and at global route on a new floorplan (trial18, trial19).

What eco-17 showed, and the changes
-----------------------------------

- Antennas: eco-17's antenna pass used ``repair_antennas``, which routes each repaired net globally once
  more. With the gcells at the pins full, the guides of two nets (``u_core/u_regs/_05033_`` and
  ``u_core/u_engine/history_read_data[163]``) crossed the lane 2 code SRAM and the third history SRAM, and the
  detailed router left 66 Metal4 shorts with the SRAMs' supply pins, still 43 after 20 iterations::

      32 srcs: net:VSS net:u_core/u_regs/_05033_
      21 srcs: net:u_core/u_engine/history_read_data\[163\] net:VSS

  The stage now places one ``sg13g2_antennanp`` beside each violating pin itself, legalizes it with every
  other cell locked, and removes only that net's wire, so the net is routed again on the guides of the round,
  where it ran clean (flow/eco.tcl). One diode's 2.0 um2 of diffusion raises the cumulative ratio limit of
  the technology LEF from 200 to about 40,000; eco-17's worst net read 518.
- Recovery: the core reset ran from its synchronizer through eleven fanout buffers (nine on route-17), most of
  them size 1, at up to 1.28 ns a stage (eco-17: -0.557 ns). Every reset net of the five synchronizers is now
  rebuilt as a tree (flow/reset_tree.tcl): the loads are split by location into groups of at most eight, each
  group gets a buf_4 at its centre, the buffers are grouped again under buf_8s, and one buf_16 at the top. The
  core reset has 14,222 loads (every register has a reset pin), so its tree has 5 levels and 2,341 buffers.
  The ECO builds the trees once on a layout whose reset nets were left to repair_design; from the next routed
  database on the placement stage builds them (see trial18).
- Rounds: two. The second repairs on the first round's extraction.

eco-18: the ECO stage on route-17
---------------------------------

``make eco`` of 3d0c033's ECO (flow/eco.tcl, two rounds, eight threads). Each row is the stage's own
measurement in a session of its own, on its own extraction at slow and fast; the round 0 row equals signoff-17.

.. list-table::
   :header-rows: 1

   * - round
     - setup slow (TNS)
     - hold slow / fast
     - recovery
     - slew / load pins
     - cells changed, nets rerouted
     - antenna
   * - 0 (route-17)
     - -2.174 ns (-139.9)
     - -0.070 / -0.074 ns
     - -0.224 ns
     - 14 / 35
     -
     -
   * - 1
     - -1.541 ns (-12.0)
     - +0.071 / -0.110 ns
     - met (above +1 ns)
     - 3 / 23
     - 2,707, 3,072 (45 min)
     - 22 nets, 27 diodes; then 1; none left
   * - 2
     - -0.711 ns (-2.2)
     - +0.100 / +0.078 ns
     - met
     - 0 / 14
     - 62, 171 (21 min)
     - 4 nets, 4 diodes; none left

Both antenna passes routed without a violation. Round 1 read -1.541 ns where its estimates had read +0.104 ns:
its fanout repair had put a buf_1 (``fanout18591``) on a net that routed to 378 fF, 2.38 ns of slew, in the
register ring's read path. Round 2 repaired that on the extraction. What is left after round 2 is the engine's
``residual_q[33]`` to ``sum_q[37]`` (-0.711 ns; ``sum_q[37]`` is the clock slew pin that the ECO moves to a
leaf), the ring's ``state[0]`` to ``read_data_q[18]`` (-0.568 ns) and three paths under -0.2 ns, and 14
register and fanout outputs over 300 fF.

signoff-18 (the first whole ``make signoff`` on eco-18) was killed by the kernel's out-of-memory killer after 22
minutes, while a DRC run on eco-17 (10.6 GB) and two ECO trials ran beside it. What it had finished: setup
-0.711 ns in func and bist at slow (20 endpoints, TNS -2.47 ns), hold and recovery met in every mode and corner,
13 to 14 pins over their load limit (worst ``u_core/u_regs/code_address[4]`` 623.8 fF against 600), clock slew
159.32 ps on ``u_core/u_engine/product_q[29]`` at typical, and antenna, equiv, rtl, crossings, sdc, constrained,
exceptions, corners and macros passing. A second DRC run beside a whole run is not affordable on 48 GB.

eco-19 and eco-20: drivers of long nets
---------------------------------------

eco-18's 14 load pins were register and fanout outputs on nets that routed far beyond their Steiner estimate,
which repair_design cannot see. A trial third round on eco-18 (eco-19) drove every net over the load or slew
limit on the extraction through a buf_8 beside its driver (14 nets) and barred buf_1 from repair. Its first try
barred buf_1 from timing repair too, and setup repair then strung 40 buf_2 rebuffers on one lane path
(``code_phase_n[1]`` to ``dump_code_q[3]``, -1.422 ns once routed). With buf_1 barred from repair_design alone it
left no pin over a load or slew limit and read setup -0.800 ns (TNS -1.81 ns), the worst path passing a buf_1
fanout buffer that round 1 had put on 289 fF.

The chain was then run again with that ECO from the start (dd8fab0, eco-20, two rounds on route-17):

.. list-table::
   :header-rows: 1

   * - round
     - long-net drivers buffered
     - setup slow (TNS)
     - hold slow / fast
     - slew / load pins
   * - 1
     - 36
     - -0.818 ns (-28.1)
     - +0.072 / -0.106 ns
     - 0 / 3
   * - 2
     - 
     - -0.132 ns (-0.66)
     - +0.102 / +0.079 ns
     - 0 / 1

signoff-20: the whole ``make signoff`` of dd8fab0
-------------------------------------------------

``make signoff JOBS=8`` on the caches of route-17 (its flow files are those of dd8fab0), so the chain ran the
ECO (eco-20), its final report and stream-out, then ``signoff run signoff/twrx_chip.toml -j 8``. At landing the
DRC item was still running (its extra part takes about 3.5 hours on one thread), so the run has no verdict
line; every other item had ended::

    PASS  bench        17 of 17 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  electrical   25 of 28 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout18765/X 606 fF (at most 600)
    OPEN  slack        58 of 60 items passed
          fail setup/func/slow_1p08V_125C: -0.25107 ns (at least 0), u_core/u_core_reset_sync/stage2$_DFF_PN0_/Q
          to u_core/u_ring/u_core_ready_sync/stage1$_DFF_PN0_/D; 12 of 34654 endpoints miss, by 0.91 ns in all
    OPEN  clocks       24 of 27 items passed
          fail slew/func/typ_1p20V_25C: 159.77 ps (at most 150), u_core/u_engine/product_q[29]$_DFFE_PN0P_/CLK
    OPEN  routing      5 of 6 items passed      (top_layer, the tool: row)
    PASS  power, ir (VDD 7.99 mV, 0.67%), macros, lvs (26 of 26), gatesim (24 of 24), mutants, equiv, rtl,
          crossings, grid, placement, parasitics, corners, sdc, constrained, exceptions, coverage, structure

The worst setup path is now the core reset's release into the ring's ready synchronizer: the reset tree's
buffers lie on it. Hold and recovery are met in every mode and corner.

The project's own checks on signoff-20's outputs (``make -k own-checks``, bad cases included, each failing as it
must): clock_report skew 1.197 / 0.874 / 0.680 ns at slow / typical / fast (missed), insertion at most 3.071 ns
(met), every SRAM ahead of its first read-data register by 0.370 / 0.278 / 0.209 ns (met); current density
passes (Metal1 54.1% of 70% of the limit on VDD); derated timing fails with the setup miss (-0.251 ns in func and
bist at slow; hold +0.112 ns slow and +0.075 ns fast; clock cells drop up to 17.24 mV); the four-state reset
check, scan shift, pad list and signal layers pass on eco-20's layout.

.. list-table:: before and after, sign-off at slow
   :header-rows: 1

   * - figure
     - signoff-17 (route-17)
     - signoff-20 (eco-20)
   * - setup
     - -2.174 ns, 583 endpoints
     - -0.251 ns, 12 endpoints
   * - hold
     - -0.092 ns (fast)
     - met
   * - recovery
     - -0.224 ns
     - met
   * - slew / load pins
     - 14 / 33
     - 0 / 1
   * - clock slew pins (typical)
     - 5, 511 ps
     - 1, 159.77 ps
   * - core skew
     - 1.207 ns
     - 1.197 ns

Not checked on eco-20: the DRC (still running at landing; route-17's GDS passed every rule, and the ECO adds
buffers, diodes and rerouted nets under the same router and fill).

Causes of what is left, measured on route-17
--------------------------------------------

Estimates against extraction (the placement and global-route estimates of the flow on route-17's own final
database, against signoff-17's slow SPEF, 87,396 nets). Per routed micron the wire model is right (0.20 against
0.194 fF/um), but long nets detour: nets over 200 um of half perimeter route 1.25 to 2 times their Steiner length
at the 90th percentile and 3 to 4 times at the 99th. All 36 nets with a pin over a limit once extracted had
245 to 1,319 um of half perimeter and routed 1.3 to 6.3 times it, 33 of them behind a size-1 driver (17 register
outputs, 8 fanout buf_1). Placement estimates read -0.301 ns where the SPEF reads -2.174 ns; the gap over the
worst 300 endpoints is 1.12 ns at the median and 1.84 ns at the 90th percentile (global-route estimates: 0.51
and 0.96 ns). Raising the flow's margins alone does not reach these nets (60/60 would flag 1,025 nets and 16 of
the 36). What does: no size-1 driver on a net over 200 um (33 of 36), no buf_1 in repair, and a load margin of
50% at global route.

Core skew (signoff-17's extraction, func): the register tree and the clock-gate tree part at the pad's own net.
The latest register, in lane 2's band, is late by 0.724 ns in the upper tree, most of it 0.499 ns of wire on
``clknet_7_42__leaf_core_clk``, whose driver lies south of the lane 2 code SRAM and whose leaves lie north of it:
the SRAM blocks the vertical layers and the net goes round its end. The earliest are 74 registers hung straight
on the tree's bottom buffers. 3,144 registers below 27 clock nets routed over twice their half perimeter account
for the difference between 0.728 ns and 1.207 ns. On placement estimates the tree builder alone already gives
0.610 ns, the later edits 0.688, global routing of the clock nets 1.037. A trial tree with one tap per logic band
(bands cut at the SRAM rows' middles, so that no tree net crosses a row), balanced subtrees, a leaf buffer under
every register hung on an upper net, clones of two registers and SRAM branches from the band taps gave 0.348 /
0.370 / 0.366 ns with the clock nets routed globally (insertion 2.741 ns, SRAM margins 0.645 / 0.377 / 0.225 ns),
against 1.037 / 0.838 / 0.722 for the flow's tree measured the same way. It is not yet in the flow.

Result SRAM position (R10): placed against the keep-out's west side (x = 1,261.44 um, 40 um clear of the
keep-out, since with 8 um the grid could not reach the VSS rails beside it, PDN-0179) on the same netlist, the
nets between the result buffer and the engine grew at placement (313 nets, 53,076 um of half perimeter against
246 nets and 40,720 um on route-17's placement; longest 1,189 against 773 um), and those to the register ring
shrank only a little (28,076 against 30,680 um). The position did not give shorter record paths, so the plan's
position stays. The trial's global route, with long-net drivers upsized and buffered there, stopped three times
with EST-0104 (inconsistent parasitics state) after edits made inside the stage's own repair, and is not judged.
