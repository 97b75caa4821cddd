place-06 to place-08: timing repair at placement
================================================

place-06 took the pipelined CORDIC and NCO RTL (e1f4b67) through the same flow as place-05. The unplaced
netlist had met +1.48 ns on logic paths, but placed slow-corner WNS in func was still -7.82 ns
(TNS -11,596 ns). The worst path starts at a lane's registered context select and spends over 7 ns in
fanout trees that repair_design had built from sg13g2_buf_1::

    Startpoint: u_core/u_lane0/select_correlate[0]$_DFF_PN0_
      4    0.285    1.452    0.948    1.250 v fanout8881/X (sg13g2_buf_1)
      4    0.072    0.376    1.058    2.308 v u_core/u_lane0/fanout8810/X (sg13g2_buf_1)
      ...
      1    0.116    2.165    2.399   11.653 v u_core/u_lane0/_10914_/Y (sg13g2_nand4_1)
                                   -7.816   slack (VIOLATED)

The flow ran no timing repair before the clock tree, so these trees were never sized. A trial
repair_timing on place-06's resized database showed a second fault: it spent its passes on scan_out[2],
whose flow budget was a fifth of the core period, while the pad alone needs about 20 ns to swing the
tester's 12 pF. The flow SDC now bounds scan_out at 40 ns as the functional mode does, and
``flow/place_repair.tcl`` runs repair_timing before detailed placement.

place-07 (same RTL, repair on) reached -1.46 ns. place-08 added a registered copy of each lane select for
every wide group of consumers (99abf91) and reached -2.22 ns; its placement differs enough that other
paths lead:

==========  =======  ==========  =========  ==================================================
run         WNS      TNS         hold       worst path
==========  =======  ==========  =========  ==================================================
place-06    -7.82    -11,596.45  -0.70      u_lane0 select_correlate to m_lead
place-07    -1.46    -83.34      -0.70      u_regs loop_gains to u_engine nco_code
place-08    -2.22    -422.50     -0.71      u_regs access_address to answer_data
==========  =======  ==========  =========  ==================================================

The next violators in place-08 were the lane's code SRAM address (-1.77 ns, from the mix-stage select
through the index multiplexers and the region base adder), the carrier phase snapshot (-1.73 ns, from the
NCO-stage select through the theta multiplexer), the engine's dump take into the lane's dump bus register
(-1.64 ns, a wire of about 1 mm followed by the word multiplexer) and a CORDIC stage (-1.46 ns). The
register read multiplexer now has a cycle of its own, the engine keeps a local copy of the loop gains, and
the lane's index, frequency and region-base multiplexers have their own select copies (8a2f5fe); place-09
measures them. Hold (-0.70 ns, the code SRAMs' write data against the macro's hold time with ideal clocks)
is left to hold repair after the clock tree.
