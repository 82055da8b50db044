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

# tester budget, 3 ns of the 10 ns shift period on every port
set shift_budget 3000
foreach {arrival inputs outputs} [list $core_arrival $core_inputs $core_outputs $apb_arrival $apb_inputs $apb_outputs \
        $core_arrival $core_chain_inputs $core_chain_outputs $apb_arrival $apb_chain_inputs $apb_chain_outputs] {
    set_input_delay {*}$arrival -max $shift_budget $inputs
    set_input_delay {*}$arrival -min 0 $inputs
    set_output_delay {*}$arrival -max $shift_budget $outputs
    set_output_delay {*}$arrival -min 0 $outputs
}
set_input_delay {*}$core_arrival -max $shift_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_en test_mode}]
