place-03: detailed placement and the first placed timing
========================================================

The flow ran from synthesis to detailed placement with no placement violations. The resizer added 12,243
buffers in 1,811 nets, most of them on scan_en, the resets and the SRAM buses. The floorplan check passed
(59.5% placed utilization over the core less the keep-out, chains of 3744, 3744, 3743 and 3743 flops), and
``signoff run --early`` on 3_place.odb gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions
passing.

Slow-corner timing at placement, with ideal clocks, placement parasitics and no timing repair yet:

======  ========  ==========  ========
mode    WNS (ns)  TNS (ns)    hold (ns)
======  ========  ==========  ========
func    -11.422   -28,564.68  -0.671
bist    -11.422   -28,564.68  -0.671
shift   0.000     0.000       -0.671
======  ========  ==========  ========

The worst paths all start at a lane's slot phase register and end in the context state::

    Startpoint: u_core/u_lane0/phase_q[1]$_DFF_PN0_
    Endpoint: u_core/u_lane0/g_context[0].dump_code_q[45]$_DFF_PN0_
    ...
      4    0.095    2.475    2.177   14.653 ^ u_core/u_lane0/_09818_/Y (sg13g2_nor4_1)
                                    18.802   data arrival time
                                   -11.422   slack (VIOLATED)

The path has about 30 levels, and phase_q fans out to every context select through chains of sg13g2_buf_1
from repair_design. It needs pipelining and copies of the phase register in the lane's RTL; timing repair
alone will not close 11 ns. The next worst setup path is a synchronizer bound (-0.739 ns) from the core
reset tree into u_ring/u_core_ready_sync, whose input is taken at the far end of the reset buffers. The
worst hold paths (-0.671 ns) are the code SRAMs' write data against the macro's hold time, with ideal
clocks; they are for hold repair after the tree.

The routability estimate of global placement marked 14.5% of its tiles as overflowing. Global routing was not
run, so that figure is unchecked.
