# Kalgoorlie-TWRX die, flat
include = "signoff/twrx_chip.limits.toml"
design = "design.json"
patience = 6

# The flow's build folder, the folder of the layout to sign off (the slew patch's, after the ECO stage) and its final stage; a run on
# another build, or on the flow's own layout (build/flow/results/ihp-sg13g2/twrx_chip/base), names them with -D.
[vars]
flow = "build/flow"
layout = "build/eco/results/ihp-sg13g2/twrx_chip/patch"
stage = "6_final"

[files]
synth = "$flow/results/ihp-sg13g2/twrx_chip/base/1_2_yosys.v"
odb = "$layout/$stage.odb"
gds = "$layout/twrx_chip.gds"

# Scan is stitched after synthesis, so functional comparison holds scan_en low and leaves the chain ends out.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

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

# Power over the window in which the virus run drives every context at full scale
[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# SRAMs, simulated with the project's models, which can inject cell faults for the bist_faults run
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/twrx_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "tb/twrx_sram_model.sv"]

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
input_ns = [0.0, 1.6666]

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["pps"]
to = ["u_core.u_adc.u_pps_sync.stage1"]
reason = "1PPS is asynchronous and is synchronized in the sample domain"

# Each pointer's Gray MSB is its binary MSB, and only the three lower Gray bits have registers of their own.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc.write_gray_low", "u_core.u_adc.write_pointer[3]", "u_core.u_adc.read_gray_low", "u_core.u_adc.read_pointer[3]"]
reason = "sample FIFO Gray pointers, each through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.request", "u_core.u_regs.acknowledge"]
reason = "ring handshake request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.results_waiting"]
reason = "results-waiting level into the ring domain as ring_irq"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_core_reset_sync.stage2", "u_core.u_sample_reset_sync.stage2", "u_core.u_fifo_write_reset_sync.stage2", "u_core.u_fifo_read_reset_sync.stage2"]
reason = "a domain's released reset read as a ready level by the FIFO's other side and by RING_STATUS"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "die reset, asserted asynchronously and released by one reset synchronizer per domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_ring.core_soft_reset", "u_core.u_ring.sample_soft_reset"]
modes = ["func", "bist"]
reason = "RING_CONTROL soft resets, taken only by the reset synchronizers of their domains and the FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc.entry"]
reason = "FIFO entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.request_write", "u_core.u_ring.request_address", "u_core.u_ring.request_data", "u_core.u_regs.answer_refused", "u_core.u_regs.answer_data"]
reason = "ring request and answer words, held while the synchronized request or acknowledge takes them"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan test each reset synchronizer is bypassed, so rst_n drives every register's reset straight from the pin"
