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
# Every input but the clocks drives one buffer placed at its pin, and every output is driven by one
# beside its pin, so that the top sees one known cell pin at each port. The nets between the pins
# and the buffers are kept from later repairs, so that hold and repair cells go behind the buffers,
# while the buffers themselves may still be sized.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc place_at_pin {inst bterm core} {
    set pin [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max([$pin xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set port_buffers 0
set unread {}
set constant {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set port [$bterm getName]
    switch [$bterm getIoType] {
        INPUT {
            if {[$net getITermCount] == 0} {
                lappend unread $port
                continue
            }
        }
        OUTPUT {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                lappend constant $port
                continue
            }
        }
        default {
            continue
        }
    }
    insert_buffer -buffer_cell [$buffer_master getName] -net [get_nets [$net getName]] \
        -buffer_name port_buffer_${port_buffers}_ -net_name port_net_${port_buffers}_
    set buffer [$block findInst [get_full_name [get_cells port_buffer_${port_buffers}_*]]]
    place_at_pin $buffer $bterm $core

    # Internal loads of an output stay with its driver, ahead of the buffer.
    set port_net [$bterm getNet]
    set driver_net [[$buffer findITerm A] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $driver_net
        }
    }
    incr port_buffers
}

# each port now meets exactly its own buffer
set misses 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in [concat $clock_ports $unread $constant] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![string match port_buffer_* [[[lindex $iterms 0] getInst] getName]]} {
        puts "port [$bterm getName] meets [llength $iterms] pins besides its buffer"
        incr misses
    }
    set_dont_touch [get_nets [$net getName]]
}
if {$misses} {
    error "port buffers: $misses ports without exactly one buffer"
}
puts "port buffers: $port_buffers; unread inputs [llength $unread], constant outputs [llength $constant]"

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
