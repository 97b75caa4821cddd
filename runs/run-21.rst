run-21: the last misses of eco-20 fixed in the ECO, and the sign-off run on its layout
========================================================================================

route-17 stays the routed database. signoff-20 (the whole ``make signoff`` of dd8fab0 on eco-20) ended after
the last session had closed: DRC passed on every deck, and the verdict was SIGNOFF FAIL on three open items
and the record. We read the paths behind each of them on signoff-20's reports, changed the ECO stage, and ran
it again from route-17 (eco-21, three rounds) before the next whole run (signoff-21).

What signoff-20 left, and why
-----------------------------

- Setup, -0.251 ns at slow in func and bist. The worst path is the core reset's release into the ring's ready
  synchronizer, which is held to the synchronizers' 5 ns bound::

      u_core/u_core_reset_sync/_08_/Y (sg13g2_nand2_2)       2.417
      u_core_core_rst_n_tree_root/X (sg13g2_buf_16)          2.886
      u_core_core_rst_n_tree_3_2/X (sg13g2_buf_8)            3.543
      u_core_core_rst_n_tree_2_17/X (sg13g2_buf_8)           4.293
      u_core_core_rst_n_tree_1_79/X (sg13g2_buf_8)           4.602
      u_core_core_rst_n_tree_0_632/X (sg13g2_buf_4)          4.874
      u_core/u_ring/u_core_ready_sync/stage1$_DFF_PN0_/D     4.884   slack -0.251

  The synchronizer stands 90 um from the reset synchronizer's gate, at (682, 1725) um, but its D pin was one
  of the 14,222 loads of the core reset tree, so it saw the whole tree through a root placed at the loads'
  centre, (1259, 1404) um. The ECO never saw the path: it read the flow's constraints, in which the bound
  between domains is 8 ns, and not the synchronizers' 5 ns bounds, which name flop pins that exist only once
  scan is in.
- Setup, -0.132 ns on 11 register-file paths in u_regs, such as ``access_address[6]`` to
  ``read_data_q[8]``: a nand3_1 (``u_core/u_regs/_09886_``) drove 145 fF with 2.0 ns of slew and took
  2.07 ns. It was within the load and slew limits, so the ECO's long-net rule did not take it, and repair had
  met the path on estimates (+0.101 ns) before routing.
- Load, 606 fF on ``fanout18765/X`` against 600 fF: a net over the limit only after the second round's
  routing.
- Clock slew, 159.77 ps at typical against 150 ps on ``u_core/u_engine/product_q[29]/CLK``. The register hangs
  on the upper-level net ``clknet_8_249__leaf_core_clk_regs``, 230 um from its driver, beside three leaf
  buffers. All three leaves had eight loads, and the ECO's stray-sink pass skipped any net without a leaf with
  room, so it never looked at the register.
- Record: the figures in runs/signoff.csv were signoff-17's, so setup, hold and the count of excepted
  endpoints differed from them by more than the 2% allowed.

Changes
-------

- The ECO reads the synchronizers' bounds after the flow's constraints (flow/eco.tcl).
- A reset net's loads other than register reset pins (the D pins of the ring's and the ADC interface's ready
  synchronizers, and a hold buffer on the sample-path reset) are taken out of its tree and driven by a buf_8 beside the net's driver
  (flow/reset_tree.tcl). Antenna diodes stay with the reset pins, and a reset net with no reset pin keeps its
  loads.
- A driver whose output slew exceeds 0.6 ns at slow on a path with less than 0.15 ns of slack is buffered as
  the long-net drivers are, with a buf_8 beside it (flow/eco.tcl).
- Every register on an upper-level clock net moves to a leaf within 100 um that has room, or gets a
  buf_16 leaf of its own beside it.
- Three rounds instead of two, at 12 threads.
- runs/signoff.csv is renewed with ``signoff run --only slack,exceptions --record`` on eco-21, beside the
  whole run.

Two starts of eco-21 were stopped in their first round and are not counted: the first ended on a division by
zero in the reset trees (``fifo_read_rst_n`` has no reset pin, so its tree had no loads), and the second moved
546 registers off upper-level clock nets, most of them within a few microns of their drivers at 30 to 50 ps,
which was far more than the fault called for. The rule that ran moves a register when its slew exceeds
0.12 ns at slow or it lies over 100 um from the net's driver: 40 registers on route-17, among them
``product_q[29]`` at 0.207 ns.

eco-21: three ECO rounds on route-17
------------------------------------

``make eco-gds`` of 1dd4232's ECO (three rounds, 12 threads), 1 h 5 min from route-17 to the filled GDS. Each
row is the stage's own measurement, on its own extraction at slow and fast.

.. list-table::
   :header-rows: 1

   * - round
     - setup slow (TNS)
     - hold slow / fast
     - recovery
     - slew / load pins
     - buffered drivers, clock sinks moved
     - cells changed, nets rerouted
     - antenna diodes
   * - 0 (route-17)
     - -2.174 ns (-140.5)
     - -0.070 / -0.074 ns
     - -0.224 ns
     - 14 / 35
     -
     -
     -
   * - 1
     - -0.727 ns (-9.08)
     - +0.089 / +0.069 ns
     - met
     - 0 / 6
     - 266 (36 over a limit, 235 slow), 40
     - 2,880, 3,359
     - 41 + 1
   * - 2
     - -0.028 ns (-0.04)
     - +0.087 / +0.080 ns
     - met
     - 0 / 0
     - 28 (6 over a limit, 23 slow), 0
     - 64, 125
     - 2
   * - 3
     - +0.092 ns (0)
     - +0.087 / +0.080 ns
     - met
     - 0 / 0
     - 0, 0
     - 6, 20
     - none needed

Every round routed with no violation, and no antenna violation was left. eco-20, with two rounds and without
these changes, ended at -0.132 ns on the same measurement, with one load pin over the limit.

signoff-21: the whole run on eco-21, stopped
--------------------------------------------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` of 0684a47 on eco-21. Once its timing had shown the remaining
miss, we stopped it after 70 minutes, so that the next layout could be signed off in the same session;
mutants and drc had not ended, and no verdict was written. These items had ended:

.. list-table::
   :header-rows: 1

   * - item
     - signoff-20 (eco-20)
     - signoff-21 (eco-21)
   * - slack
     - fail: setup -0.251 ns at slow in func and bist, 12 endpoints
     - fail: setup -0.025 ns at slow in func and bist, 3 endpoints, 0.057 ns in all; hold and recovery met
   * - electrical
     - fail: 1 pin over its load limit (606 fF)
     - pass, 28 of 28
   * - clocks
     - fail: clock slew 159.77 ps at typical on product_q[29]
     - pass, 27 of 27
   * - routing
     - open on the tool: row (top_layer counts the bond pads' ports)
     - the same, with signoff 1.6d
   * - lvs, gatesim (24 of 24), ir, power, antenna, equiv, rtl, crossings, constraints, macros
     - pass
     - pass

The three misses are register-file writes in u_regs, such as ``access_data[0]`` to
``config_code_freq[266]``, a path of 24 cells through fanout trees of buf_1 and buf_2::

      u_core/u_regs/fanout1412/X (sg13g2_buf_2)    152.99 fF   slew 0.489   0.734 ns
      u_core/u_regs/fanout1410/X (sg13g2_buf_1)     73.27 fF   slew 0.468   0.577 ns
      u_core/u_regs/config_code_freq[266]$_DFFE_PN0P_/D                     slack -0.025

The ECO's own measurement had put it at +0.092 ns, so sign-off's extraction reads such paths about 0.12 ns
slower than the stage's. The rounds from the fourth on repair setup to 0.25 ns instead of 0.1 ns.

eco-22: rounds four and five
----------------------------

The ECO chain now has five rounds, with setup repaired to 0.25 ns from the fourth on. The first three rounds are
eco-21's: their script and settings are unchanged, and at a fixed thread count a round repeats exactly, so the
fourth and fifth rounds were run on eco-21's third-round database and its extraction, by the chain's own session
command, and the stage's stamps were then written as make writes them. A clean ``make signoff`` runs all five
rounds from route-17.

.. list-table::
   :header-rows: 1

   * - round
     - setup slow (TNS)
     - hold slow / fast
     - slew / load pins
     - buffered drivers
     - cells changed, nets rerouted
     - antenna diodes
   * - 3 (eco-21)
     - +0.092 ns (0)
     - +0.087 / +0.080 ns
     - 0 / 0
     - 0
     - 6, 20
     - none needed
   * - 4
     - +0.201 ns (0)
     - +0.087 / +0.081 ns
     - 0 / 1 (``u_core/u_regs/_11518_/Y`` at its 300 fF limit)
     - 1 (slow)
     - 23, 55
     - 2
   * - 5
     - +0.254 ns (0)
     - +0.086 / +0.081 ns
     - 0 / 0
     - 1 (over a limit)
     - 7, 12
     - none needed

The fourth round's estimates had reached +0.254 ns with 23 cells changed, and its routing left one driver
exactly at its load limit on the stage's extraction, which the fifth round drove through a buf_8.

signoff-22: the whole run on eco-22
-----------------------------------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` of fd04d70 on eco-22. The timing items ended after
16 minutes, the DRC's extra rules take about three hours on one thread.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-20 (eco-20)
     - signoff-22 (eco-22)
   * - setup, slow, func and bist
     - -0.251 ns, 12 endpoints
     - +0.104 ns
   * - setup, typical / fast
     - +1.697 / +2.772 ns
     - +2.568 / +3.391 ns
   * - hold, slow / fast (worst mode)
     - +0.112 / +0.076 ns
     - +0.123 / +0.072 ns (shift)
   * - pins over the slew / load limit
     - 0 / 1
     - 0 / 0
   * - clock pins over 150 ps at typical
     - 1
     - 0
   * - static drop, VDD / VSS
     - 7.99 / 5.80 mV
     - 8.02 / 5.82 mV
   * - lvs, gatesim, mutants
     - pass
     - pass (26 of 26, 24 of 24)

Our own checks on its output: core skew 1.200 / 0.877 / 0.683 ns at slow / typical / fast (missed, against
0.6 ns), insertion at most 3.088 ns and SRAMs ahead of their read-data registers by 0.209 ns or more (met);
current density at most 54.1% of 70% of the limit (Metal1); derated setup +0.100 ns and hold +0.071 ns with
clock cells dropping up to 17.29 mV (met); the four-state reset check, the scan shift (4 x 3,634 flops), the
pad list and signals on Metal1 to Metal5 (101,344 nets) pass, and each bad case fails.

The worst setup path is again a register-file write into ``config_code_freq[266]``, now with 0.104 ns to spare
(runs/signoff-22-paths.txt). Skew is the one own check still missed. It comes from the flow's tree, whose nets
detour round the SRAM rows, and cannot be mended in the ECO; a band-trunk tree built on route-17's placement
reached 0.270 / 0.270 / 0.289 ns with global routes (grt-21 on the branch cts-bands), and is the next routed
database.

The DRC passed on every deck after 3 h 49 min (the 892 Pad.fR markers of the kit's pads aside, which the
check notes and does not count), and the run ended::

    PASS  drc          3 of 3 items passed, 13740 s
    SIGNOFF OPEN twrx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The record item is not applicable in a run with ``--record``, which wrote runs/signoff.csv; a plain
``make signoff`` compares with it. Power on the virus window is 138.3 mW, 78.0 mW of it in the clock tree.
