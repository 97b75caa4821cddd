place-04: the CI flow and placement on the current RTL
======================================================

This run went through ``make -f flow/flow.mk flow-ci place-report floorplan-check`` from synthesis, with
the fixes of place-01 to place-03, the chains ordered along 40 um stripes (an earlier sort ordered them by x
alone) and the result SRAM set against the core's top edge.

Synthesis gave 70,653 cells without the 4,613 ABC buffers (1,232,395 um2, 14,969 flops), which sized the core
at 2109.24 um and the die at 2819.24 um. The scan swap replaced 14,966 flops, and the four chains hold 3742,
3742, 3741 and 3741 flops, with the eight falling-edge ADC capture flops at the head of chain 0. The CI
checks passed at global placement::

    flow check (flow): passed
    flow check (func): passed
    flow check (shift): passed
    flow check (bist): passed

After resizing (11,489 buffers in 1,154 nets) and detailed placement (no violations), the floorplan check
passed at 59.2% utilization over the core less the keep-out.

Slow-corner timing at placement, ideal clocks, no timing repair:

======  ========  ==========  =========
mode    WNS (ns)  TNS (ns)    hold (ns)
======  ========  ==========  =========
func    -12.739   -26,845.22  -0.698
bist    -12.739   -26,845.22  -0.698
shift   0.000     0.000       -0.698
flow    -12.739   -27,513.99  -0.698
======  ========  ==========  =========

In functional mode 8,252 endpoints miss setup. By unit, the worst are the lane context state (about 1,130
endpoints in each lane, -12.7, -9.5 and -8.9 ns), the correlator taps (-3.3 ns), the configuration registers
(1,305 endpoints, -5.5 ns, for example ``u_core/u_regs/config_carrier_freq[12]``), the CORDIC (-4.9 ns) and the
loop engine's filter registers (-4.7 ns). The worst path runs from ``u_core/u_lane0/phase_q[1]`` through about
30 levels, with high-fanout buffer chains on the phase select, into ``g_context[0].dump_code_q[43]``. These
are RTL depths, not placement: the lanes need the phase register copied per context group and the context
select pipelined before the flow can close 8.333 ns.

The one bound that misses (-0.415 ns) is ``u_core/u_core_reset_sync/stage2`` into
``u_core/u_ring/u_core_ready_sync/stage1``, whose input is tapped at the end of the core reset tree. The hold
misses are the code SRAMs' write data against the macro's hold time with ideal clocks, for repair after the
tree.

Global placement's own routability estimate marked 14.3% of its tiles as overflowing. A trial global route of
this database (adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, not yet part of the flow) ended
with far less::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          379025        152894           40.34%             0 /  1 /  7
    Metal3          745238        277169           37.19%             2 /  0 / 22
    Metal4          934468        249129           26.66%             0 /  1 / 11
    Metal5         1247263        211184           16.93%             2 /  0 / 16
    Total          3305994        890376           26.93%             4 /  2 / 56
    [INFO GRT-0303] Global routing runtime = 00:38:36

The 56 overflows sit at the east mouth of row 2's channel and along the west edge of u_history2, where the
result records, the history reads and the engine meet under the keep-out. All 50 extra iterations ran, which
is most of the 38 minutes.
