# Polmont-SCD functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Hold the scan enable low in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Hold the test mode low, so that clock gates and reset synchronizers work as in the field.
set_case_analysis 0 [get_ports test_mode]

source constraints/scd_common.sdc

# Core to APB
# Bound core-to-APB crossings to one core period, because the clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from core to APB, because the edges of asynchronous clocks have no fixed relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB to core
# Bound APB-to-core crossings to one core period, because the clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from APB to core, because the edges of asynchronous clocks have no fixed relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Scan ports
# Apply these bounds only once the chains reach the scan ports, because they drive and read nothing before stitching.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]]} {
  # Bound scan_in to one core period as an asynchronous input, because no tester drives it in
  # this mode and scan_en deselects every scan input.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # Drop hold on scan_in, because it has no relation to any clock in this mode.
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # Bound scan_out to one core period, because it carries only chain ends that nothing outside samples in this mode.
  set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  # Drop hold on scan_out, because nothing outside samples it in this mode.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
