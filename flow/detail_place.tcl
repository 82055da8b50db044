source [file dirname [info script]]/kit.tcl

read_db $build/place_global/$top.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# the layout program's own settings
if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
}
set_routing_layers -signal M2-M7 -clock M4-M7
source [file dirname [info script]]/padding.tcl

# Repair buffers the new chain nets and gives scan_en its tree.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

write_db $build/place_detail/$top.odb
write_def $build/place_detail/$top.def

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $build/place_detail/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/place_detail/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_detail/limits.rpt
set scan_enable_loads 0
foreach pin [[[ord::get_db_block] findNet scan_en] getITerms] {
    incr scan_enable_loads
}
puts "scan_en drives $scan_enable_loads pins directly"
global_route -allow_congestion -verbose -congestion_report_file $build/place_detail/congestion.rpt
