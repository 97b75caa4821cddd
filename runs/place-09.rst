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
