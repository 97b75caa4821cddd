run-31: the die laid out again on the outline fixed at RTL freeze
=================================================================

20faeda holds the core at 2,131.92 um (die 2,841.92 um square), the outline set at RTL freeze, where route-29
had a core one row larger (runs/run-30.rst). Nothing else of the RTL or the flow changed, so this run shows
what one row less each way does to the same netlist. ``make final`` started at 14:27 from an empty build
folder on /var/cache, in a checkout of 20faeda::

    Floorplan: cells 1289416 um2, SRAMs 993795 um2, starting utilization 52.1%, core side 2131.92 um, die side 2841.92 um

The pads land on release 1.0's places again: ``scripts/pad_list.tcl`` on the floorplan database writes a list
equal, line for line, to release 1.0's doc/pad_list.csv. The committed list is still that of the larger die
and is written again by the own check on this run's final database.

.. list-table::
   :header-rows: 1

   * - stage
     - route-29 (core 2,135.70 um)
     - run-31 (core 2,131.92 um)
   * - detailed placement, HPWL
     - 4,655,695 um
     - 4,663,503 um
   * - clock tree stage, setup repair on placement estimates
     - wns 0.00, tns 0.00
     - wns 0.00, tns 0.00
   * - global routing, overflow
     - none
     - none (Metal2 35.1%, Metal3 34.4%)
   * - global routing, setup at slow after repair
     - -0.59 ns, tns -12.98 ns
     - -0.36 ns, tns -6.31 ns
   * - global routing, hold
     - +0.01 ns
     - -0.03 ns

Global routing had no overflow and timing close to route-29's, so detailed routing went on.

Detailed routing (15:23 to 16:10, 14 threads) reached no violations in its first pass at the fourth iteration
(29 minutes, where route-29 needed eight), and ended with none after the stage's repair, 794,594 vias.
``make final`` ended at 16:13, 1 h 46 min after its start. The ECO stage's measurement of the routed die
(round 0) against route-29's::

    route-29  0: setup_slow -1.720 hold_slow -0.059 setup_fast 1.127 hold_fast 0.019 setup_tns -323.58
                 recovery -0.050 removal 0.293 slew 48 cap 54 fanout 3
    run-31    0: setup_slow -1.438 hold_slow -0.119 setup_fast 1.316 hold_fast -0.037 setup_tns -223.66
                 recovery -0.234 removal 0.245 slew 2 cap 42 fanout 3

The ECO rounds (``make patch-gds``) started at 16:13. Round 5 was stopped at 17:46, in its detailed routing,
when the session that ran it ended. The build folder survived, so the stage was taken on at 19:03 from the
databases and parasitics of rounds 1 to 4, with the commands of the eco.done recipe of flow/eco.mk at this
commit (rounds 5 and 6, the keep rule, the naming session and the last measurement), each at the stage's
12 threads, at which a round repeats exactly; ``make signoff`` then took the chain on from the patch stage.
The rounds' measurements (``build/eco/reports/.../eco/eco_figures.txt``)::

    1: setup_slow -0.764 hold_slow 0.071 setup_fast 1.255 hold_fast 0.031 setup_tns -33.53 ... slew 4 cap 9 fanout 0
    2: setup_slow -0.305 hold_slow 0.090 setup_fast 1.256 hold_fast 0.074 setup_tns -2.32 ... slew 0 cap 0 fanout 0
    3: setup_slow 0.052 hold_slow 0.090 setup_fast 1.256 hold_fast 0.082 setup_tns 0.00 ... slew 0 cap 0 fanout 0
    4: setup_slow -0.187 hold_slow 0.091 setup_fast 1.257 hold_fast 0.082 setup_tns -0.19 ... slew 0 cap 0 fanout 0
    5: setup_slow -0.019 hold_slow 0.090 setup_fast 1.256 hold_fast 0.083 setup_tns -0.04 ... slew 0 cap 0 fanout 0
    6: setup_slow -0.031 hold_slow 0.091 setup_fast 1.257 hold_fast 0.082 setup_tns -0.06 ... slew 0 cap 0 fanout 0
    final: setup_slow 0.052 hold_slow 0.090 setup_fast 1.256 hold_fast 0.082 setup_tns 0.00 hold_tns 0.00
           recovery 0.921 removal 0.206 slew 0 cap 0 fanout 0

Recovery reads "none" in the rounds, where no recovery check has less than 1 ns of slack, and 0.921 ns in the
last measurement, which reports every group. No round met the 0.15 ns setup margin at slow. Round 4, the first
to repair to the larger margin, lost what round 3 had gained, as rounds 4 and 5 of eco-27 did, and rounds 5 and 6
came back to within 0.03 ns of zero. The keep rule therefore took round 3, the best of the rounds that met every
other item, at +0.052 ns. Its worst path at slow runs in the engine from lane_select_q[1] through the fold
adder to fold_x_q[16]; the launching register's clock arrives 0.553 ns after the capturing one's (0.443 ns once
the common path's pessimism is removed), which costs the path more than its slack.

Each round routed with no violations and no antenna violations (rounds 5 and 6: 7 and 8 minutes of routing).
The patch stage (19:39) found no SRAM input pin over its slew limit and no driver over its load limit, so one
pass left the kept round as it was::

    patch_1: setup_slow 0.052 hold_slow 0.090 setup_fast 1.256 hold_fast 0.082 ... slew 0 cap 0 fanout 0

The final report, seal ring, stream-out and fill of patch-31 ended at 19:47, and the sign-off run (signoff-31)
started on it.

signoff-31
----------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` on patch-31 (402e75e, with the die-outline row gone from
signoff/pending) started at 19:47. Its checks up to the timing group, from its log::

    PASS  lock 2/2, design 14/14, size 2/2, structure 6/6, antenna 1/1, bench 17/17, equiv 6/6, rtl 6/6,
          crossings 16/16, coverage 3/3, grid 11/11, parasitics 3/3, placement 3/3, electrical 28/28,
          slack 60/60, corners 15/15, macros 11/11, constrained 26/26, exceptions 3/3, sdc 31/31
    FAIL  clocks       24 of 27 items passed, 727 s
          fail slew/func/typ_1p20V_25C: 210.57 ps (at most 150), u_core/u_ring/request_data[16]$_DFFE_PN0P_/CLK;
          2 of 14547 pins over (the same in shift and bist)

Sign-off's worst slacks equal the ECO stage's last measurement: setup +0.052 ns at slow (func and bist), hold
+0.080 ns at fast, +0.146 ns typical. The two pins over the clock slew limit are ring-clock registers about
250 um from the leaf buffers that clock them, each on a leaf with three other registers beside the buffer
(timing of the sign-off layout with its typical parasitics, by a probe outside the tree):

    u_core/u_ring/request_data[16]  0.211 ns typical, 0.264 ns slow, 276 um from clkbuf_5_20__f_u_core/ring_clock
    u_core/u_ring/request_data[13]  0.170 ns typical, 0.221 ns slow, 249 um from clkbuf_5_21__f_u_core/ring_clock

The ECO rounds' far-leaf rule had moved both buffers in round 1 (by 280 and 350 um) to the centre of their
four registers, which lies beside the three; no rule of the rounds looks at one register far out on a leaf.
The next register clock pin over 0.1 ns typical reads 0.102 ns, on a gated lane clock 67 um from its gate.
The run was stopped at 20:15, since the layout had to change; drc, lvs, ir, power, gatesim and the rest had not
ended, so signoff-31 has no verdict.

82ec84a adds a rule to the patch stage: a register on a clock leaf (a net driven by a buffer whose loads are
register clock pins, diodes and dummy loads) whose clock pin reads more than 0.15 ns at the slow corner on the
last measurement's parasitics and lies more than 100 um from the buffer gets a clone of the leaf buffer beside
it, on the buffer's input net, with the antenna diodes within 20 um of it. The tree keeps its depth. Since the
ECO stage's inputs did not change, ``make signoff`` redid only the patch stage and what follows it (patch-32).

patch-32 (82ec84a) found the two registers and no others, cloned their leaf buffers and routed with no
violations and no antenna violations, but its measurement read two nets over the fanout limit::

    patch_1: setup_slow 0.052 hold_slow 0.090 setup_fast 1.256 hold_fast 0.075 ... removal 0.174 slew 0 cap 0 fanout 2

The leaf buffers' input nets already drove eight leaf buffers, Liberty's fanout limit, and each clone made a
ninth. The run was stopped before its GDS. 382ab42 gives the far register a buf_4 of its own driven by its
leaf instead; the leaf keeps its load count, and the register is clocked one buffer later than the three
beside the leaf buffer. Both registers sit on ring-clock paths with at least 0.247 ns of hold slack (their own
enable loops) and 3.0 ns of setup slack in signoff-31, and the ring clock's 100 ns period leaves the port rule of
the clocks check (2% of the period) 2 ns.

patch-33 and signoff-33
-----------------------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` at 382ab42 redid the patch stage from the ECO stage's result
(20:36). Pass 1 found the same two registers, put a buf_4 beside each, driven by its leaf, routed with no
violations, added one antenna diode at the new buffer of request_data[13]'s leaf (the lengthened leaf wire
broke the rule at its input) and routed again with none::

    patch_1: setup_slow 0.052 hold_slow 0.090 setup_fast 1.256 hold_fast 0.082 setup_tns 0.00 hold_tns 0.00
             recovery 0.921 removal 0.206 slew 0 cap 0 fanout 0 slew_sram 0 cap_cells 0

The final report, seal ring, stream-out and fill followed, and the sign-off run started at 20:52. Its checks
in the order they ended, from its log::

    PASS  lock 2/2, design 14/14, size 2/2, structure 6/6, antenna 1/1, bench 17/17, equiv 6/6, placement 3/3,
          crossings 16/16, coverage 3/3, grid 11/11, rtl 6/6, parasitics 3/3, electrical 28/28, slack 60/60,
          corners 15/15, macros 11/11, exceptions 3/3, clocks 27/27, constrained 26/26, sdc 31/31
    OPEN  routing      5 of 6 items passed, 2523 s
          fail top_layer: 28 nets above Metal5: adc_clk on TopMetal2 at 105.000 1421.000 um, ... (the bond pads)
    PASS  ir 2/2, lvs 26/26, power 5/5, mutants 2/2, gatesim 24/24

Timing by sign-off (sta.tsv of each mode and corner): setup +0.052 ns at slow in func and bist, on
u_core/u_engine/fold_x_q[16] from lane_select_q[1], as the ECO's measurement read; hold +0.080 ns at fast in
every mode, +0.146 ns typical; recovery +2.643 ns and removal +0.446 ns at the least. Drop: VDD 7.30 mV (0.61%)
and VSS 5.43 mV at the virus power. Power: the instance table sums to 143.87 mW, 0.80 mW of it in the SRAMs
(patch-29: 142.45 mW).

The run ended at 00:42 (3 h 50 min), DRC the long pole at 13,698 s::

    PASS  drc          3 of 3 items passed, 13698 s
          note: not counted: 892 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ...)
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN twrx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels,
          faults, record

Figures of the run (runs/signoff.csv): die 8,076,510 um2 (the outline's), core 4,544,570 um2, cells
1,943,760 um2, wire 7,211,630 um, power 143.87 mW, setup +0.052078 ns, hold +0.080232 ns.

The own checks (``make own-checks``, 00:43 to 01:04) all pass, and each bad case fails as it must:

.. list-table::
   :header-rows: 1

   * - check
     - patch-33 (signoff-33)
     - patch-29 (signoff-29)
   * - core skew, slow / typical / fast
     - 0.531 / 0.324 / 0.248 ns, insertion at most 2.783 ns
     - 0.487 / 0.306 / 0.222 ns
   * - SRAM clocks ahead of their read-data registers, least
     - 0.711 / 0.437 / 0.286 ns (u_core/u_lane2/u_code_sram)
     - 0.693 / 0.432 / 0.291 ns
   * - current density at 1.25 times, worst of 70% of the limit
     - 30.3% (Metal1, VDD), VSS 28.4%
     - 36.5%
   * - derated timing, each of 6,858 clock cells by its own drop (at most 15.92 mV)
     - setup +0.040 ns slow, hold +0.079 ns fast
     - +0.218 / +0.080 ns
   * - four-state reset, func and bist
     - XPROP PASS
     - pass
   * - scan shift on the final netlist
     - 4 chains of 3,636 to 3,637 flops, 14,547 in all
     - the same
   * - pad list
     - 60 pads; every pad line equals release 1.0's
     - one row larger die
   * - signals on Metal1 to Metal5
     - none above Metal5 on 101,229 nets
     - 101,840 nets

The layout picture, the congestion map (grt-31) and the IR map of signoff-33 are in runs/pictures. The slack
at slow is thin: +0.052 ns by sign-off and +0.040 ns derated, against patch-29's +0.229 and +0.218 ns; the ECO
rounds on this outline did not reach their 0.15 ns margin.
