# Polmont-SCD scan shift mode

# Clocks
# Both clocks come from the tester with one waveform and are timed together, so that each
# step of a chain from one clock to the other gets setup and hold checks.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold the scan enable high, so that every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]
# Hold the test mode high, so that clock gates pass the clock and resets come from the pins.
set_case_analysis 1 [get_ports test_mode]

source constraints/scd_common.sdc

# Scan ports
# The specification sets 3000 ps outside the block for scan_in and scan_out.
set_input_delay {*}$core_outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
