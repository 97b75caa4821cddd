run-14: frozen RTL, balanced test clocks and pad hold delays, through global routing
====================================================================================

run-14 is the first run of the frozen RTL (864a420) with the flow of 3a625b1: gate clones by region, one core
grid with two-cut via stacks, repair aiming inside the slew and load limits, the test clock muxes moved up the
core tree, and delay cells after the scan_en and ADC data pads. It ran with eight threads from synthesis. Its
first clock tree step was stopped (see below) and run again from the placed database.

Synthesis and placement
-----------------------

- Synthesis: 81,058 cells, 1,278,602 um2 of cells without ABC's buffers and 993,795 um2 of SRAMs, so the core
  side stays 2,131.92 um at 52%. The register comparison (``signoff run --only rtl`` on this synthesis) proves
  all 14,548 next states; on the RTL before 864a420 it had failed on 661 (the arbiter's above-last register,
  which synthesis merged into the select and lane registers).
- repair_design at placement with ``SLEW_MARGIN`` 40 and ``CAP_MARGIN`` 25: 11,667 buffers in 1,588 nets (998
  slew, 1,042 fanout and 98 load violations), against 369 at global routing of route-12. The margins follow
  from route-12: against signoff-12's slow SPEF, the platform's placement estimate (estimate_parasitics
  -placement on route-12's database) was short by a factor of 1.67 on nets over 50 fF (107 of a sample of
  2,345 nets) and 1.41 over the whole sample.
- Placement repair on the flow SDC ended at -0.087 ns (one endpoint, a scan input of the ADC capture). In the
  functional mode at the slow corner with ideal clocks (``make place-report``, func) the worst clk path has
  +0.001 ns, so the trial netlist's target of -0.42 ns is met::

    Startpoint: u_core/u_engine/lane_select_q[0]$_DFFE_PN0P_
    Endpoint: u_core/u_engine/code_step_q[28]$_DFFE_PN0P_
                                         0.001   slack (MET)

Clock tree
----------

The first tree step was stopped after 20 minutes of hold repair: 5,207 endpoints started at -1.82 ns, and the
repair had worked its way to -1.58 ns on a scan input of the ADC FIFO (``u_core/u_adc/entry[81]``), whose
previous chain register is a lane register on the core tree. In test mode each clock mux takes clk from a leaf
of the core tree, so the ADC and ring registers behind it see the clock a mux and a tree of their own later
than the core registers. Most of the other endpoints were scan enable pins, where scan_en arrives a pad's delay
after the pin and the clock a whole tree later.

Three changes went in before the step ran again (0c441c4, 3a625b1):

- Clock nets over fanout 8 whose loads are all buffers are split by place into eights. The ADC and ring roots
  each drove 32 cluster buffers, because their branches are shorter than the distance between buffers.
- Each clock mux's clk input moves up the core tree one buffer at a time until the median arrival behind the
  mux is no later than the core registers' median, in test mode:

  ============ ========== ============ ==========
  mux          on a leaf  moved up     core median
  ============ ========== ============ ==========
  ADC          3.103 ns   2.337 ns (5) 2.442 ns
  ring         2.967 ns   2.346 ns (4) 2.442 ns
  ============ ========== ============ ==========

- Delay cells (sg13g2_dlygate4sd3_1) go in right after the scan_en pad (4) and each ADC data pad (6), until
  every path from the pad meets hold. The ADC data change right after each edge at the pins and are taken on
  the other edge a tree later, so they need about 1.3 ns.

After the tree and repair the flow SDC reads -0.226 ns of setup (230 endpoints, lane 0's dump data) and hold met
with 1,985 hold buffers (it had started from 2,109 endpoints). The step took 43 minutes, 25 of them in the pad
loop, which estimates the parasitics again after every cell; the eight ADC pads all took six cells, so one
count for all of them would do.

On the tree's database with placement parasitics at the slow corner (scripts/clock_report.tcl), insertion is
2.07 to 2.91 ns and skew 0.84 ns, against 0.6 ns. The registers behind clock gate clones (9,198) have a median
of 2.50 ns and the free ones (5,002) 2.35 ns, and 98% of all registers lie within 0.52 ns (2.22 to 2.74 ns). The
tails set the skew: lane 1's history read registers behind one clone at 2.91 ns, and a few free leaves near
2.07 ns. Every SRAM clock arrives ahead of its read data registers, by 0.17 ns at the least (the result SRAM).
Five leaf nets of the macro tree drive nine loads, seven buffers and an SRAM's two clock pins moved up by the
SRAM advance; the roots of 32 are gone.

Global routing
--------------

Global routing had no overflow left after ten of its extra iterations (3 minutes 36 seconds), with 9.10 m of
wire, on the single grid with two-cut stacks. Metal2 kept 1,344,057 resources before the layer adjustment
(grt-12: 1,181,869; grt-13 with full-width stacks: 1,025,118)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          905807        319601           35.28%             0 /  0 /  0
    Metal3         1043715        353255           33.85%             0 /  0 /  0
    Metal4         1101460        152975           13.89%             0 /  0 /  0
    Metal5         1263112        139843           11.07%             0 /  0 /  0

Repair at global routing (36 minutes of the stage's 60) on the global router's parasitics:

- repair_design: 392 buffers in 298 nets (370 slew, 56 fanout and 68 load violations), against 369 in grt-12.
- repair_timing: setup from -0.708 ns (3,103 endpoints) to -0.080 ns (8 endpoints, TNS -0.4 ns, the loop
  engine's product register); hold from -0.943 ns (780 endpoints, most at the SRAMs' address and data inputs)
  to -0.018 ns. The hold pass spent 25 minutes at -0.265 ns on a scan input of lane 2's code SRAM collar,
  inserting and backing out buffers that setup would not allow, before it ended.
- Antenna repair: 426 violations, then 215, 39, 24, 5 and 0, with 430 diodes besides the 2,420 placed beside
  the SRAM pins before routing.

runs/pictures/congestion.png shows this database's congestion by layer: no tile over capacity, with Metal4 busiest in the middle channel between the SRAM rows and Metal5 at the rows' inner corners.

Detailed routing started from this database at 06:22 with eight threads. After 10 minutes of pin access, its
first iteration left 50,490 violations (route-12: 55,912) and its second 25,115 (route-12: 25,370). It was still
in its third iteration when this record was written, and it ends with the session; the next run of the route
stage starts again from the saved global route (flow.mk now makes global routing a stage of its own).

Next
----

- Skew: the latest clock gate clones cannot move up the tree, since every buffer above them already drives
  eight loads. Clustering the clones like registers and holding back the earliest leaves took skew from 0.855
  to 0.628 ns on this placement (runs/trials-14.rst); those changes wait on the branch next-run with the flow
  SDC's wider test-pin bound, because either change would start run-14 over.
- The SRAM advance should use a buffer with room (five leaf nets of nine loads).
- The pad hold loop: one measured count for all ADC data pads.
- The flow SDC bounds scan_en at 8 ns, so repair took hold delay out of the scan enable paths for setup, and
  the tree step began its repair at -5.17 ns (11,765 endpoints). The bound is 20 ns on next-run.
