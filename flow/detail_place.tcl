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

# port buffers
# An input that reaches anything but registers gets one buffer at its pin, so that the top sees a
# single cell behind every input. Clock inputs are left to the tree builder. The buffers are kept
# from later repairs, which removed 13 of the 24 on eco-6.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
        continue
    }
    set reaches_logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![string match BUF* [$master getName]]} {
            set reaches_logic 1
        }
    }
    if {$reaches_logic} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
        incr port_buffers
    }
}
set_dont_touch [get_cells -quiet port_buffer_*]
puts "port buffers: $port_buffers, [llength [get_cells -quiet port_buffer_*]] kept from repair"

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
