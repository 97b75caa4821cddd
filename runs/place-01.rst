place-01: first global placement of the full RTL
================================================

The first synthesis of the complete RTL came to 1,359,221 um2 of cells without the ABC buffers, which sized
the core at 2165.94 um and the die at 2875.94 um. Global placement ran, the four chains were stitched
(4263 flops each), and the CI checks then failed in two places.

The supply check found every SRAM supply pin unconnected::

    [WARNING PSM-0039] Unconnected instance u_core/u_lane0/u_code_sram/u_macro/VDDARRAY! at location (746.960um, 428.257um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The SRAMs' Metal5 straps and their Metal4 vias were there, but no TopMetal1 crossed them. An edit that added
the lane regions had dropped the core grid section from the grid script, so the design had no ring and no
stripes at all. With the core grid back, TopMetal1 crosses the straps and both nets pass.

The constraint check found 17,186 unconstrained endpoints in the flow SDC (every SCE pin), and five in each of
shift and bist (synchronizer inputs behind rst_n and pps, and the first flop of each chain)::

    FAIL: flow: Warning: There are 17186 unconstrained endpoints. {u_core/u_adc/capture_i[0]$_DFF_PN0_/SCE} ...

A set_max_delay from an input with no clocked delay leaves its endpoints unconstrained in OpenSTA's
check_setup. The static and asynchronous pins now get a zero input delay on clk under their bounds, scan_in
gets a budget of a fifth of the clk period in every mode, and scan_out gets a bound in func and bist.

The flow also read the synchronizer bounds before the scan swap, which replaces every flop, so six of them
were written back without their pins::

    [WARNING STA-0437] -from, -through or -to required.

Those bounds moved to their own file, which only the sign-off modes read. The flow holds the same crossings
to the 8 ns bounds between domains.

====================  ==========  ==========
figure                place-01    place-02
====================  ==========  ==========
unconstrained (flow)  17,186      0
VDD and VSS grid      open        connected
core side (um)        2165.94     2113.02
====================  ==========  ==========
