# Polmont-SCD constraints common to all modes

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drive and load at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories twice as much, because they have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Ingress
set core_outside [at_mean_arrival clk]
set ingress_inputs [get_ports {ing_data[*] ing_valid ing_sync}]
set_input_delay {*}$core_outside -max 650 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 650 [get_ports ing_credit]
set_output_delay {*}$core_outside -min 0 [get_ports ing_credit]

# Egress
set egress_outputs [get_ports {egr_data[*] egr_valid}]
set_input_delay {*}$core_outside -max 450 [get_ports egr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports egr_ready]
set_output_delay {*}$core_outside -max 450 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
# Bound the core reset, an asynchronous input, to one core period from its pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Drop hold on the core reset, because its assertion is asynchronous to every clock.
set_false_path -hold -from [get_ports rst_n]
# Bound the APB reset, an asynchronous input, to one core period from its pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
# Drop hold on the APB reset, because its assertion is asynchronous to every clock.
set_false_path -hold -from [get_ports presetn]
