place-02: resizing stopped on the SRAM view
===========================================

With the fixes of place-01, global placement of the newer RTL (1,237,345 um2 of cells, core 2113.02 um) passed
the constraint, supply and macro checks in all four SDCs and the floorplan check. The resizer then stopped::

    [ERROR RSZ-0169] Max cap for driver u_core/u_result/u_sram/u_macro/A_DOUT[9] of type
    RM_IHPSG13_1P_256x64_c2_bm_bist is unreasonably small 0.000pF.

The platform's copy of the SRAM slow views gives A_DOUT ``max_capacitance : "6.4e-14"``, where the kit's own
view has 0.064 (pF). The flow now takes every SRAM LEF, Liberty and GDS from the kit, as sign-off does.

Nothing else changed between this run and place-03.
