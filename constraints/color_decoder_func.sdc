set_units -time ps -capacitance fF

# core clock, 1.35 GHz
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 22.2 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register bus clock, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Functional mode holds the test pins low. The layout flow leaves them free (TEST_PINS_FREE), so
# that the same run also repairs the scan shift paths.
if {![info exists ::env(TEST_PINS_FREE)]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source constraints/color_decoder_common.sdc

# line returns, west edge
set_input_delay {*}$core_arrival -max 370 [get_ports {line_valid line_data[*] line_last}]
set_input_delay {*}$core_arrival -min 0 [get_ports {line_valid line_data[*] line_last}]
set_output_delay {*}$core_arrival -max 370 [get_ports line_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports line_ready]

# descriptors, north edge
set_input_delay {*}$core_arrival -max 300 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_arrival -max 300 [get_ports desc_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports desc_ready]

# samples, east edge
set_input_delay {*}$core_arrival -max 300 [get_ports smp_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports smp_ready]
set_output_delay {*}$core_arrival -max 300 [get_ports {smp_valid smp_data[*] smp_pixel_valid[*] smp_last smp_tag[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {smp_valid smp_data[*] smp_pixel_valid[*] smp_last smp_tag[*]}]

# register bus, north edge
set_input_delay {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# test ports, south edge, timed like the adjacent neighbours
set_input_delay {*}$core_arrival -max 300 $core_chain_inputs
set_input_delay {*}$core_arrival -min 0 $core_chain_inputs
set_output_delay {*}$core_arrival -max 300 $core_chain_outputs
set_output_delay {*}$core_arrival -min 0 $core_chain_outputs
set_input_delay {*}$apb_arrival -max 300 $apb_chain_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_chain_inputs
set_output_delay {*}$apb_arrival -max 300 $apb_chain_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_chain_outputs

# Scan enable and test mode are static in use and are timed from pclk without delay. Their paths
# into the core then fall under the crossing bound, which ignores the tree's latency, and those
# into the register bus and to its outputs under pclk. From the mean arrival of clk, the pclk
# registers would lose the core tree's latency within the same bound.
set_input_delay {*}$apb_arrival 0 [get_ports {scan_en test_mode}]

# With the test pins free, the reset bypass joins rst_n, and test_mode through its select, straight
# to the outputs that the core reset holds low. Those paths exist only in test mode, where the shift
# constraints time them.
if {[info exists ::env(TEST_PINS_FREE)]} {
    set_false_path -from [get_ports {rst_n test_mode}] -to [get_ports {desc_ready line_ready smp_valid}]
}
