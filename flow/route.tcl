source [file dirname [info script]]/kit.tcl

read_db $build/clock_tree/$top.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# the layout program's own settings, which may hold the trunk nets to their layers
proc keep_trunk_layers {nets} {}
if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
}
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/padding.tcl
set_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}

# Signals route on M2 to M7, clock trunks on M6 and M7; M8 and M9 carry only the supplies.
set_routing_layers -signal M2-M7 -clock M6-M7

# trunk nets
source [file dirname [info script]]/trunk_nets.tcl
puts "route: [llength $trunk_nets] trunk nets"

keep_trunk_layers $trunk_nets

global_route -congestion_iterations 50 -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/route/drc.rpt

# fill, in every threshold so that each implant row closes
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/route/$top.odb
write_def $build/route/$top.def
write_verilog $build/route/$top.v

# reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/$top.spef
read_spef -corner slow $build/route/$top.spef
read_spef -corner fast $build/route/$top.spef
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_clock_skew > $build/route/skew.rpt
report_checks -path_delay max -group_path_count 20 -format end > $build/route/endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build/route/hold_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/route/worst_paths.rpt
