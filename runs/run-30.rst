run-30: the whole sign-off of patch-29 to its end, and the outline
===================================================================

The build folder of run-29 survived, so ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` was run again on it at
49cf61a (flow files as f1b1b88). Every stage up to the patch stage's GDS was up to date, so the run went
straight into the sign-off command at 10:32 on patch-29 and then into the own checks. This is signoff-30.

signoff-30
----------

Each check that signoff-29 had ended came out the same, with the same figures: slack 60 of 60 (setup
+0.229 ns at slow in func and bist, hold +0.081 ns at fast), clocks 27 of 27, electrical 28 of 28, lvs 26 of
26, ir 2 of 2 (7.59 mV on VDD, 5.24 mV on VSS at the virus power), power 5 of 5 (142.5 mW), mutants 2 of 2,
gatesim 24 of 24, and bench, coverage, equiv, rtl, crossings, sdc, constrained, exceptions, placement, grid,
macros, antenna, corners, parasitics, structure, size, design and lock. Routing's top_layer item stays open
on its tool: row. The two checks that signoff-29 never reached ended as follows::

    PASS  drc          3 of 3 items passed, 13162 s
            note: not counted: 892 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 8.098e+06 (at most 8.0765e+06)
    SIGNOFF FAIL twrx_chip (not signed off): 27 passed; failed: goals; open: routing

The drc check took 3 h 39 min, most of it in the first extra deck, which runs flat on one thread. The main
deck's front and back parts, density, wells and the other five extra decks have no marker, and the back part's
892 Pad.fR markers sit where the kit's bond pads meet its I/O cells and are not counted.

The outline
-----------

The goal on ``die_area_um2`` holds the outline set at RTL freeze: a core of 2,131.92 um and a die of
2,841.92 um square, at most 8,076,510 um2. The floorplan script derived the side again in every run from the
synthesized cell area, and the repairs of a2e36f2 raised that area from 1,278,602 to 1,289,416 um2. At 52%
that needs one more row, so route-29 and everything after it was drawn on a core of 2,135.70 um and a die of
2,845.70 um square (8,098,010 um2)::

    Floorplan: cells 1289416 um2, SRAMs 993795 um2, core side 2135.70 um, die side 2845.70 um

No run since run-26 had reached the goals check, which comes last. 20faeda holds the core at the freeze side
and prints the starting utilization, which is 52.1% for this RTL, inside the floorplan check's window of 52%
within a point::

    Floorplan: cells 1289416 um2, SRAMs 993795 um2, starting utilization 52.1%, core side 2131.92 um, die side 2841.92 um

The miss stands in signoff/pending until a layout of 20faeda has been through sign-off. patch-29 keeps every
other figure of this record, and the layout of 20faeda is a new one (run-31), which starts from placement on
a core 3.78 um smaller each way.

Own checks
----------

``make own-checks`` after the sign-off command, each bad case failing as it must, repeated run-29's figures:
skew 0.487 / 0.306 / 0.222 ns at slow, typical and fast, the SRAMs ahead of their read-data registers by
0.693 / 0.432 / 0.291 ns at the least; current density at most 36.5% of 70% of the limit; derated timing
setup +0.218 ns and hold +0.080 ns over 6,904 clock cells (at most 15.98 mV); xprop in func and bist; scan
shift on four chains, 14,547 flops; the pad list on 60 pads with doc/pad_list.csv unchanged; no signal or clock
shape above Metal5 on 101,840 nets. ``make picture-ir`` drew runs/pictures/ir_map.png from this run: 9.5 mV
on VDD and 6.6 mV on VSS at 1.25 times the virus power.

ci-30: ``.ci/run`` on a fresh clone of 49cf61a with an empty HOME, under nice beside the drc check, passed in
1,323 s.

The core_area_um2 column of runs/runs.csv had 4,545,083 um2, the freeze outline's core, in every row from
place-27 to patch-29, whose RTL is that of route-29; those rows now carry the 4,560,830 um2 that signoff-30
measured on the core of 2,135.70 um. The rows of run-26 (the RTL of a2e36f2, before the carry-select adders)
keep 4,545,083 um2, since no record of that run gives its floorplan's side.
