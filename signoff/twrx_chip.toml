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

# Board loads on the output pads exceed the pads' own Liberty limits while their tables reach 15 pF.
[[timing.macro_pin]]
name = ["u_pad_ring_sdo/pad", "u_pad_ring_irq/pad", "u_pad_scan_out*/pad"]
reason = "board loads of 8 and 12 pF, inside the output pad's delay tables"

# Board drivers and loads, as the SDC chooses them
[[timing.port]]
name = ["ring_sdo", "ring_irq"]
load_ff = 8000

[[timing.port]]
name = ["scan_out*"]
load_ff = 12000

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"

# Scan inputs: a fifth of the clk period
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.667]

[[timing.port]]
name = ["scan_in*", "scan_en", "adc_data*", "ring_frame", "ring_sdi"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*", "ring_sdo", "ring_irq"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# The ADC keeps sampling during BIST.
[[timing.clock]]
name = "adc_clk"
modes = ["bist"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["adc_data*"]
modes = ["bist"]
input_ns = [0.0, 5.0]
both_edges = true
