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

# test ports, south edge, timed like their neighbours
set_input_delay {*}$core_arrival -max 300 $core_chain_inputs
set_input_delay {*}$core_arrival -min 0 $core_chain_inputs
set_output_delay {*}$core_arrival -max 300 $core_chain_outputs
set_output_delay {*}$core_arrival -min 0 $core_chain_outputs
set_input_delay {*}$apb_arrival -max 5000 $apb_chain_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_chain_inputs
set_output_delay {*}$apb_arrival -max 5000 $apb_chain_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_chain_outputs

# Test mode is static in use. Timed from pclk without delay, its paths into the core and to the
# core's outputs stay within the crossing bound, and those to the register bus outputs within pclk.
set_input_delay {*}$apb_arrival 0 [get_ports test_mode]
