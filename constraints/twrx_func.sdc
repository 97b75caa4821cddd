# Functional mode

create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name adc_clk -period 25.0 [get_ports adc_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# Functional mode holds every test pin low, so the clock muxes pass adc_clk and ring_clk.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST is off in functional mode.
set_case_analysis 0 [get_ports bist_en]

source constraints/twrx_common.sdc
source constraints/twrx_synchronizers.sdc

# Scan outputs
# Outside the test modes scan_out repeats the chain ends as levels that nothing samples, so a bound stands in
# for a budget. A 4 mA pad takes about 20 ns to swing 12 pF at the slow corner, hence 40 ns.
set_max_delay -ignore_clock_latency 40.0 -to [get_ports scan_out*]
# The levels on scan_out have no hold relation to any clock.
set_false_path -hold -to [get_ports scan_out*]
