run-23: the ECO on route-24 and the sign-off run of the band-trunk layout
==========================================================================

route-24 (de3cc36, runs/run-22.rst) is the routed die of the band-trunk clock tree. Its first ECO start
(eco-24a) met setup, hold, slew and load after two rounds but left three adder nets at nine loads against the
fanout limit of 8. This run takes route-24 through the ECO stage to the sealed and filled GDS (eco-24) and
signs that layout off with one ``make signoff``.

Fanout split
------------

The three nets each run from an inv_2 inside a select adder of the loop engine to eight nand3_1 and one
nand2_2 (``u_core/u_engine/u_cycles_adder/_45_``, and ``_37_`` of ``u_magnitude_i_adder`` and
``u_magnitude_q_adder``). The timer's fanout check does not list them, so repair_design in the rounds never
saw them. The ECO now splits each net that the stage's own count (``fanout_violators``: gate inputs, antenna
diodes aside) finds over 8: its loads are halved along the longer side, the group nearest the driver stays
on it, and a clone of the driver, which takes the same inputs, drives the other group from its middle, so no
path gets another stage (2c5b114, ``split_data_fanout`` in flow/eco.tcl). Tried first on route-24's
database alone, it left no net over the limit. In round 1 of eco-24 (6_0_eco_1.log)::

    Fanout: u_core/u_engine/u_cycles_adder/_45_/Y drives 5 of 9 loads through sg13g2_inv_2 u_core/u_engine/u_cycles_adder/_45__fanout0_1
    Fanout: u_core/u_engine/u_magnitude_i_adder/_37_/Y drives 5 of 9 loads through sg13g2_inv_2 u_core/u_engine/u_magnitude_i_adder/_37__fanout1_1
    Fanout: u_core/u_engine/u_magnitude_q_adder/_37_/Y drives 5 of 9 loads through sg13g2_inv_2 u_core/u_engine/u_magnitude_q_adder/_37__fanout2_1
    ECO 1: 3 cells added for data nets over the fanout limit

eco-24: the rounds
------------------

``make eco-gds`` at 12 threads. Each line is the stage's measurement of a round's routed and filled result,
on its OpenRCX extraction with sign-off's capacitance scaling (build/eco/reports/.../eco_figures.txt):

.. list-table::
   :header-rows: 1

   * - round
     - setup, slow
     - setup TNS
     - hold, slow / fast
     - slew / load / fanout pins
     - cells changed, nets rerouted
     - diodes added
   * - 0 (route-24)
     - -1.053 ns
     - -418.38 ns
     - +0.095 / +0.076 ns
     - 2 / 33 / 3
     -
     -
   * - 1
     - -0.929 ns
     - -41.06 ns
     - +0.077 / +0.064 ns
     - 11 / 8 / 0
     - 2,889, 3,361
     - 51 on 43 nets
   * - 2
     - +0.046 ns
     - 0
     - +0.087 / +0.083 ns
     - 0 / 0 / 0
     - 56, 116
     - 5
   * - 3
     - +0.125 ns
     - 0
     - +0.087 / +0.083 ns
     - 0 / 0 / 0
     - 4, 9
     - 1
   * - 4
     - +0.192 ns
     - 0
     - +0.087 / +0.083 ns
     - 0 / 0 / 0
     - 32, 104
     - 2
   * - 5
     - -0.137 ns
     - -0.37 ns
     - +0.087 / +0.083 ns
     - 0 / 0 / 0
     - 2, 16
     - 1
   * - 6
     - +0.166 ns
     - 0
     - +0.087 / +0.083 ns
     - 0 / 0 / 0
     - 8, 25
     - 1

Recovery has more than 1 ns to spare from round 1 on (-0.163 ns on route-24, before the reset trees), and
removal +0.261 ns. Every round routed with no violation, and each antenna pass left no antenna violation.

The fifth round's loss
~~~~~~~~~~~~~~~~~~~~~~

Round 5's estimates had reached +0.236 ns, and its routed result read -0.137 ns at
``u_core/u_engine/residual_q[47]``. The path starts at ``carrier_unwrapped_q[42]`` and runs down a chain of
buf_2 fanout buffers that repair_design had strung along a long net, each stage driving about 0.28 pF with
0.87 to 0.91 ns of slew::

    carrier_unwrapped_q[42]/Q  2   0.243  0.781  0.872  3.495
    fanout17132/X              2   0.275  0.873  0.892  4.388
    fanout17160/X              2   0.274  0.872  0.921  5.308
    fanout17174/X              2   0.276  0.877  0.925  6.233
    fanout17176/X              2   0.287  0.913  0.933  7.167
    fanout17190/X              9   0.286  0.905  0.959  8.125     (new in round 5)
    ...                                                  10.094    slack -0.137

On round 4's result the same path ended at fanout17176, whose net held six gate inputs and three antenna
diodes, one of them added by round 4's antenna pass. The timer counts the diodes as loads (nine against 8),
so round 5's repair_design saw one fanout violation and put a sixth buf_2, fanout17190, in front of all nine
pins; on its Steiner estimate the new net looked short, and routed it held 0.286 pF and added 0.9 ns. Our own
fanout count and sign-off's leave diodes aside, so neither sees a violation there.

A sixth round (3915398) reads round 5's extraction, where the path is under 0.15 ns of slack, so the stage's
rule for slow drivers on near-critical paths puts a buf_8 beside each of the six drivers (the flop and the
five buffers). Its estimate reached +0.251 ns and its routed result +0.166 ns, with everything else met. The
six-round stage was made by running round 6 with the stage's own command line on round 5's result, since
rounds 1 to 5 do not depend on the number of rounds; a clean ``make eco-gds`` runs the same six rounds.
That repair_design counts diodes as loads, and can still add a slow stage in the last round, is a weakness
of the stage that stays open.

Net names
---------

Reading the sixth round's SPEF into a session of its own, ``report_parasitic_annotation`` listed 2,753
partially unannotated drivers: 2,404 in the reset trees that round 1 builds, most of the rest drivers of the stubs in front of the
rounds' buf_8 drive buffers, and the three leaf buffers that the rounds gave stray clock sinks. Each of those
nets bears the name of the buffer that drives it (``u_core_core_rst_n_tree_0_1263``, ``eco_drive_1_280``).
The SPEF names both, and OpenSTA resolves a node such as ``u_core_core_rst_n_tree_0_1263:67`` to a pin of the
instance of that name, finds none (STA-1652, the 1,000 warnings that the timer prints at most, in each measurement from round 1 on;
none on route-24 itself), and
leaves the load without its wire. After the last round every net that shares an instance's name now gets the
suffix ``_net`` (flow/eco_names.tcl, b0e38b2): 2,807 nets, with wires and layout unchanged. The renamed
layout, measured once more, gives the same figures with no STA-1652 warning::

    ECO figures final: setup_slow 0.166 hold_slow 0.087 setup_fast 1.381 hold_fast 0.083 setup_tns 0.00
                       hold_tns 0.00 recovery none removal 0.261 slew 0 cap 0 fanout 0

The rounds themselves still measured with those nets partially unannotated, and the names are given where the
reset trees and the drive buffers are made only after the last round; naming them apart where they are made
needs the stage to run again.

signoff-24: the whole run on eco-24
-----------------------------------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` of b0e38b2 on eco-24, started once the six-round stage and its
net names were in place (a first start on the unrenamed layout was stopped during the stream-out).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-22 (eco-22, the flow's tree)
     - signoff-24 (eco-24, band-trunk tree)
   * - setup, slow, func and bist
     - +0.104 ns
     - +0.166 ns
   * - setup, typical / fast
     - +2.568 / +3.391 ns
     - +2.434 / +3.296 ns
   * - hold, slow / typical / fast (every mode)
     - +0.123 / - / +0.072 ns
     - +0.296 / +0.162 / +0.082 ns
   * - slack, electrical, clocks items
     - pass
     - pass (60, 28 and 27 items)
   * - static drop at the virus power, VDD / VSS
     - 8.02 / 5.82 mV
     - 6.75 / 5.00 mV
   * - lvs, gatesim, mutants
     - pass
     - pass (26 of 26, 24 of 24, 2 of 2)

The stage's own extraction and sign-off's agree on setup at slow (+0.166 ns both), where the third round of eco-21 had
lost 0.117 ns between them. The worst setup path of func and bist runs in lane 2, from the NCO select register
``u_core/u_lane2/u_select_nco/select[2]`` to ``u_core/u_lane2/m_lead[0]`` (runs/signoff-24-paths.txt).

Our own checks on its output, each run on the run's own layout, parasitics and drop files:

- core skew 0.467 / 0.278 / 0.187 ns at slow / typical / fast against 0.6 ns, insertion at most 2.731 ns
  against 3.5 ns, and every SRAM clocked ahead of its first read-data register, by 0.749 / 0.466 / 0.301 ns
  at the least (``make clock-report``); signoff-22 had missed skew at 1.200 / 0.877 / 0.683 ns;
- current density at most 28.5% of 70% of the limit (Metal1, VSS), every other layer under 25%
  (``make current-density``);
- derated timing: setup +0.165 ns and hold +0.081 ns with every clock cell derated by its own drop at 1.25
  times the virus power, up to 14.68 mV (``make derated-timing``, runs/signoff-24-derated.txt);
- the four-state reset check in func and bist, the scan shift (4 x 3,634 flops), the pad list (60 pads match)
  and signals on Metal1 to Metal5 (no shape above Metal5 on 100,194 nets) pass.
- each bad case fails as it must.

Power on the virus window is 127.2 mW, 67.2 mW (52.8%) of it in the clock tree and 0.20 mW in the SRAMs
(signoff-22: 138.3 and 78.0 mW), and at 1.25 times it the drop is 8.44 mV on VDD at (1410.5, 1462.4) um,
beside the middle band's first register-tree buffer in the trunk channel, and 6.25 mV on VSS
(runs/pictures/ir_map.png). The DRC's decks ran in parallel parts this time and passed after 2 h 45 min (the
892 Pad.fR markers of the kit's pads aside, which the check notes and does not count), and the run ended::

    PASS  drc          3 of 3 items passed, 9918 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN twrx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``make own-checks`` then passed, with each bad case failing, and ``make signoff`` exited 0. The routing item
is the top_layer tool: row, now the one row in signoff/pending; the skew row is gone, since skew is met at
all three corners on sign-off's extraction. ``--record`` wrote runs/signoff.csv. CI (``.ci/run``) on a clean
clone of b0e38b2 with an empty HOME passed in 712 s, beside the sign-off run.

Not made in this run: the ``--release`` run (a whole run of its own, about three hours), and so no tag.
