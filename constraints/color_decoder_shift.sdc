set_units -time ps -capacitance fF

# scan shift, 100 MHz on both clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Shift mode holds scan enable and test mode high, which opens every clock gate and bypasses the
# reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/color_decoder_common.sdc

# No port has a budget in this mode: every port is timed at its clock's edge.
set_input_delay {*}$core_arrival 0 $core_inputs
set_output_delay {*}$core_arrival 0 $core_outputs
set_input_delay {*}$apb_arrival 0 $apb_inputs
set_output_delay {*}$apb_arrival 0 $apb_outputs
set_input_delay {*}$core_arrival 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_arrival 0 $core_chain_inputs
set_output_delay {*}$core_arrival 0 $core_chain_outputs
set_input_delay {*}$apb_arrival 0 $apb_chain_inputs
set_output_delay {*}$apb_arrival 0 $apb_chain_outputs
