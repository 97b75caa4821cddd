run-24: the release run, the routing item tried again, and the whole sign-off from a clean checkout
=====================================================================================================

signoff-24 (runs/run-23.rst) signed off eco-24 with one ``make signoff`` on this machine's build, in which the
sixth ECO round had been run outside make, with the stage's own command line. This run records three runs of
6960dfa, the commit after signoff-24 (records and notes only, so the same design, flow and sign-off
configuration as b0e38b2): the routing item tried again (routing-25), the ``--release`` run (release-25), and
a ``make signoff`` in a fresh clone (eco-25 and signoff-25), in which the ECO stage, the GDS and the sign-off
run were made again by make from the committed files.

routing-25: the top_layer item tried again
------------------------------------------

``signoff run signoff/twrx_chip.toml --only routing`` on eco-24, with the same signoff 1.6d. The item still
counts ports, and reads each of the 28 signal ports at its bond pad on TopMetal2::

    OPEN  routing      5 of 6 items passed, 312 s
            fail top_layer: 28 nets above Metal5: adc_clk on TopMetal2 at 105.000 1421.000 um, adc_data[0] on
            TopMetal2 at 105.000 834.000 um, ... and 23 more [open: tool: ...]
    figures: wire_length_um=7.1801e+06

The router's wire lengths on TopMetal1 and TopMetal2 are zero (``wire_length_TopMetal1_um`` and
``wire_length_TopMetal2_um`` in release-25's report), so each of the 28 reports is the port's pin on its bond
pad. The tool: row in signoff/pending stays, and the own check signal-layers stands in for it.

release-25: ``signoff run signoff/twrx_chip.toml --release``
------------------------------------------------------------

Run at ``-j 4`` on 6960dfa and eco-24 (the layout that signoff-24 judged), beside the ECO stage of the clean
checkout below. In a release run nothing may be open, so the pending tool: row fails; every other check
passes, and the record item finds each of the 19 main figures within 2% of runs/signoff.csv::

    PASS  drc          3 of 3 items passed, 2459 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 892 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  ir           2 of 2 items passed, 2736 s
    FAIL  routing      5 of 6 items passed, 2901 s
            fail top_layer: 28 nets above Metal5: adc_clk on TopMetal2 at 105.000 1421.000 um, ... [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 3765 s
    PASS  mutants      2 of 2 items passed, 3875 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL twrx_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Its figures equal signoff-24's: setup +0.166 ns (slow, func and bist), hold +0.082 ns (fast), power 127.2 mW,
drop 6.75 mV on VDD and 5.00 mV on VSS, 0 router violations, 0 DRC markers counted. Its DRC ran the main and
density decks (591 rules) and, as a release of over 10,000 cells, not the kit's extra rules, which is why it
took 41 minutes against signoff-24's 2 h 45 min; signoff-24 and signoff-25 ran the extra rules too.

The verdict of release 1.0 is therefore SIGNOFF FAIL, on the one tool: row alone.

signoff-25: ``make signoff`` in a fresh clone
---------------------------------------------

``git clone`` of 6960dfa into a folder of its own, with ``build`` a link to an empty cache folder, into which
the synthesis-to-routing results of this machine's build (route-24, made by make from the same inputs) were
copied; the ECO and GDS stamps were left out. ``make signoff JOBS=8`` then found the content stamps of
synthesis to the final report unchanged, and ran the ECO stage's measurement and six rounds at 12 threads (47
minutes, beside release-25), the net renaming, the final report, the seal ring, stream-out and fill, the whole
sign-off run, and ``make own-checks``.

The rounds measured exactly what eco-24's had (build/eco/reports/.../eco_figures.txt, the same in both
builds)::

    0: setup_slow -1.053 hold_slow 0.095 setup_fast 1.410 hold_fast 0.076 setup_tns -418.38 ... slew 2 cap 33 fanout 3
    1: setup_slow -0.929 ...
    2: setup_slow 0.046 ...
    3: setup_slow 0.125 ...
    4: setup_slow 0.192 ...
    5: setup_slow -0.137 hold_slow 0.087 setup_fast 1.381 hold_fast 0.083 setup_tns -0.37 ...
    6: setup_slow 0.166 hold_slow 0.087 setup_fast 1.381 hold_fast 0.083 setup_tns 0.00 ... slew 0 cap 0 fanout 0
    final: setup_slow 0.166 hold_slow 0.087 setup_fast 1.381 hold_fast 0.083 setup_tns 0.00 ... slew 0 cap 0 fanout 0

and the layout is eco-24's, byte for byte: eco_6.odb, 6_1_fill.odb, 6_final.def and 6_final.v have the same
MD5 in both builds. The two 6_final.gds differ in 1,842 bytes, all of them in the date fields: of 19,605,653
GDS records, 307 differ, every one a BGNLIB or BGNSTR record. So the sixth round that had been run outside make
for signoff-24 is what the stage's own make recipe gives, and release-25 judged this same layout.

repro-25: the stages before the ECO from an empty build
-------------------------------------------------------

To show that the copied stages are what the committed files give, ``make final`` ran in a second fresh
clone of 6960dfa with an empty build (under ``nice``, beside the runs above; 1 h 50 min). Its
results equal the ones that signoff-25 started from, byte for byte (MD5): 2_floorplan.odb, 3_place.odb,
4_cts.odb, 5_1_grt.odb, 5_route.odb, 6_final.odb, 6_final.def and 6_final.v. Its 6_final.spef differs only in
its ``*DATE`` line. With signoff-25, the whole chain from the committed files to the signed-off layout has
thus been made twice on this machine, in two parts.

signoff-25: the sign-off run and the own checks
-----------------------------------------------

The whole run (``-j 8``, the kit's extra DRC rules included) ended::

    PASS  lvs          26 of 26 items passed, 1798 s
    PASS  ir           2 of 2 items passed, 2111 s
    PASS  gatesim      24 of 24 items passed, 2438 s
    PASS  mutants      2 of 2 items passed, 2489 s
    PASS  drc          3 of 3 items passed, 10696 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN twrx_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every figure of its report equals signoff-24's but the RTL simulation's time (15.6 s against 15.8 s): setup
+0.166 ns (slow, func and bist) and +2.434 ns typical, hold +0.082 ns (fast), power 127.2 mW with 67.2 mW in
the clock tree and 0.20 mW in the SRAMs, drop 6.75 mV on VDD and 5.00 mV on VSS at the virus power, 0 router
violations and 0 DRC markers counted (863 rules; the 892 Pad.fR markers of the kit's pads are not counted, as
before). The record item compares the run's 19 main figures with runs/signoff.csv, which signoff-24 wrote,
and all lie within 2%; so runs/signoff.csv, runs/signoff-24-paths.txt and runs/signoff-24-derated.txt stand
for signoff-25 as well. ``make own-checks`` then ran on the run's own output, first as a separate make invocation during the DRC
and then as the last step of ``make signoff``, and gave the figures of signoff-24 both times: core skew
0.467 / 0.278 / 0.187 ns and insertion at most 2.731 ns, SRAM margins at least 0.749 / 0.466 / 0.301 ns,
current density at most 28.5% of 70% of the limit (Metal1, VSS), derated setup +0.165 ns and hold +0.081 ns
with clock cells dropping up to 14.68 mV, the four-state reset check, the scan shift, the pad list (60 pads)
and signals on Metal1 to Metal5 (100,194 nets) passing, and each bad case failing. ``make signoff`` ended
without an error, and the fresh clone's tracked files were unchanged after it (doc/pad_list.csv included).

CI (``.ci/run``) on a fresh clone of 3215b2d with an empty HOME passed in 785 s.

Release 1.0
-----------

Tagged v1.0 on the release commit. It rests on signoff-25, the ``make signoff`` of 6960dfa; the commits
from 6960dfa to the tag change records and notes only. Its
release run, release-25, ends in SIGNOFF FAIL on the top_layer tool: row alone.
