# repair prices: at this clock, period is worth more than cell area
set_opt_config -area_per_period 10
