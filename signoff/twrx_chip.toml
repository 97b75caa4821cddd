# Kalgoorlie-TWRX die, flat
include = "signoff/twrx_chip.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/ihp-sg13g2/twrx_chip/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/twrx_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/twrx_chip/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/twrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twrx_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/twrx_bist.sdc"]

# pad cells' timing views beside the kit's
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
