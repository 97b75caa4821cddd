# Scan test mode, shift and capture

create_clock -name clk -period 50.0 [get_ports clk]

# Scan test holds test_mode high, so both clock muxes pass clk and every register shifts and captures on one
# clock.
set_case_analysis 1 [get_ports test_mode]
# BIST is off in scan test.
set_case_analysis 0 [get_ports bist_en]
# scan_en stays free, so that the capture cycle between the ADC, ring and core trees is timed at the shift
# period with its hold checks, and not only the shift paths.

source constraints/twrx_common.sdc

# Synchronizers
# Every register shifts on clk here, so a synchronizer's input is an ordinary path of that clock and keeps its
# setup and hold checks.

# Tester ports
# The tester drives every input, scan_en among them, as it drives scan_in, 10 ns after the rising edge of clk, and strobes every
# output 10 ns before the next one. That leaves 30 ns of the 50 ns cycle for the pads and the chain ends.
set tester_inputs [get_ports {scan_en adc_data* ring_frame ring_sdi}]
set tester_outputs [get_ports {scan_out* ring_sdo ring_irq}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
