source [file dirname [info script]]/kit.tcl

read_db $build/place_detail/$top.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# the layout program's own settings, which may add options of its tree builder
set tree_options {}
if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
}
source [file dirname [info script]]/padding.tcl

# Trunks, from the root through the gates to each cluster driver, route on M6 and M7 only. The
# leaf nets take the signal layers.
set_routing_layers -signal M2-M7 -clock M6-M7

# Clock gates take the buffers' threshold. Synthesis and the gate copies mix RVT, LVT and SLVT
# gates in the tree, and their delays scale apart between SS and FF, which the tree cannot balance
# at both corners.
set_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(ICGx\w+_ASAP7_75t)_(R|L)$} [[$inst getMaster] getName] -> base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
    }
}

# SLVT buffers keep the insertion delay near 330 ps, so that the 5% derates split the registers'
# arrivals less.
clock_tree_synthesis -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf BUFx24_ASAP7_75t_SL {*}$tree_options

# Port delays count from the mean arrival of the built tree, so the constraints are read again.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# scan chains in the order of the tree's clusters and arrivals
estimate_parasitics -placement
source [file dirname [info script]]/scan_reorder.tcl

# Hold waits for the extracted wires of the ECO stage. On eco-15 the hold cells that this stage and
# the route stage had added at estimated wires kept a median of 29 ps of hold slack once routed.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $build/clock_tree/$top.odb
write_def $build/clock_tree/$top.def

# reports
estimate_parasitics -placement
report_clock_skew > $build/clock_tree/skew.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $build/clock_tree/endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build/clock_tree/hold_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/clock_tree/worst_paths.rpt
