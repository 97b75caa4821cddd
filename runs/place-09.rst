place-09 and place-10: a test-pin bound at the bond pads
========================================================

place-09 took the RTL of 8a2f5fe (register read multiplexer in its own cycle, local loop gains, more lane
select copies) into the flow. Its placement repair made no progress for over 1,200 iterations::

    1200* |  22 |  174 |  41 |  0 |  24 |  +0.0% |  -5.504 |  -132.7 |  -6434.5 |  7382 | IO_BOND_u_pad_scan_out0

The flow SDC leaves bist_en free with the other test pins under an 8 ns bound, and bist_en selects scan_out
between the chain ends and the BIST status, so the path through a 4 mA pad into 12 pF counted as a setup
miss of 5.5 ns. The run was stopped. place-10 added a 40 ns bound from the test pins to the scan_out
ports, but the path ends at the bond pad that the floorplan adds, not at the port, so the bound did not
apply and func WNS came out at -2.69 ns (TNS -981.63 ns), with the flow mode still showing the pad path
at -5.53 ns. The bound now names the output pads' core pins (``-through u_pad_scan_out*/c2p``), which
exist from synthesis on.

The func paths of place-10 moved again: the engine's service flag into the history write data
(-2.69 ns) and the ADC slot phase into the time base's second count (-2.68 ns) lead, where place-08 had
the register read multiplexer and the lane's code address. Each RTL change reshuffles the placement enough
that the leading paths differ by one to two nanoseconds from run to run, so the remaining work is to find
the paths that recur (the lane multiplexers and the engine's take into the lanes) and to let repair work on
them without a false endpoint in the way.

place-11 (afa9633) named the pads' core pins in the bound, and the flow mode's pad path is gone (flow WNS
-2.70 ns, the same path as func). Func WNS is -2.70 ns (TNS -936.85 ns). The repair log ends far from where
place-07's did::

    place-07  final |  73 | 646 | 253 | 0 | 105 | +0.2% | -5.351 | -29.4  |  -157.6 |  443 | IO_BOND_u_pad_scan_out2/pad
    place-11  final |  22 | 297 |  36 | 0 |  30 | +0.0% | -2.757 | -102.6 | -5656.0 | 5676 | u_core/u_engine/u_cordic/...

With ``-max_passes 10`` the repair stops after a fixed effort, which covered place-07's 443 endpoints but not
place-11's 5,676. The leading paths are the ADC slot phase into the time base's second count (-2.70 ns)
and the first CORDIC stage from the fold register (-2.68 ns). The best placed figure so far stays
place-07's -1.46 ns, on the RTL of e1f4b67.
