source [file dirname [info script]]/kit.tcl

read_db $build/route/$top.odb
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
set_routing_layers -signal M2-M7 -clock M6-M7

# timing from the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/route.spef
read_spef -corner slow $build/eco/route.spef
read_spef -corner fast $build/eco/route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Delay cells go beside the failing pins, and only the nets that they touch are routed again.
unset_dont_use {HB*_ASAP7_75t_*}
remove_fillers
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# The clock decisions below read the tree as OpenROAD extracts it, since the skew check and
# sign-off do: on eco-16 this program's own extraction put the egress and ingress port registers
# 27.4 ps apart, where sign-off read 32.1 ps.
read_spef -corner slow $build/extract/$top.spef
read_spef -corner fast $build/extract/$top.spef

# port registers
# The tree is balanced on placement estimates, and routing leaves the port registers of the
# ingress up to 35 ps ahead of those of the egress at SS. A cluster whose port registers arrive more
# than the window ahead of the latest one at either corner gets a buffer in front of its driver,
# which delays the whole cluster by one stage: on eco-17 by 16.4 to 22.9 ps at SS and 10.1 to
# 14.5 ps at FF (late arrivals). The stage goes in only where it leaves the cluster no later than the
# latest at both corners. The two corners must be weighed apart, because the cells of the tree scale unevenly
# between them: on eco-17 the ingress registers arrived 27.9 ps ahead of the latest at SS but 34.4 ps
# at FF. The fast corner's late arrival is its early one with the derates swapped.
set port_groups {desc_* line_* smp_* apb_*}
set port_cells [concat \
    [get_fanout -from [get_ports $port_groups -filter "direction == input"] -flat -only_cells] \
    [get_fanin -to [get_ports $port_groups -filter "direction == output"] -flat -only_cells]]
set port_clock_pins {}
foreach cell $port_cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] && ![string match ICG* [get_property $cell ref_name]]
        && [lsearch [lmap clock [get_property $pin clocks] {get_full_name $clock}] clk] >= 0} {
        lappend port_clock_pins $pin
    }
}
set fast_late [expr {1.05 / 0.95}]
proc corner_arrivals {pin} {
    list [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_min_rise] * $::fast_late}]
}
proc arrival_range {pins} {
    set slow {}
    set fast {}
    foreach pin $pins {
        lassign [corner_arrivals $pin] slow_arrival fast_arrival
        lappend slow $slow_arrival
        lappend fast $fast_arrival
    }
    list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]
}
lassign [arrival_range $port_clock_pins] slow_earliest slow_latest fast_earliest fast_latest
puts [format "eco: %d port registers on clk, arrival %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
    [llength $port_clock_pins] $slow_earliest $slow_latest $fast_earliest $fast_latest]

set port_window 29.0
set stage_delay {22.9 14.5}
set clusters [dict create]
foreach pin $port_clock_pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend clusters [get_full_name [get_cells -of_objects $driver]] $pin
}
set early_drivers [dict create]
set held_back 0
dict for {driver pins} $clusters {
    lassign [arrival_range $pins] slow_first slow_last fast_first fast_last
    if {$slow_first >= $slow_latest - $port_window && $fast_first >= $fast_latest - $port_window} {
        continue
    }
    if {$slow_last + [lindex $stage_delay 0] <= $slow_latest + 0.5 && $fast_last + [lindex $stage_delay 1] <= $fast_latest + 0.5} {
        dict set early_drivers $driver 1
    } else {
        incr held_back
    }
}
puts "eco: [dict size $early_drivers] port clusters early, $held_back more that a stage would make the latest"

# core skew
# The same stage goes in front of every other cluster that arrives more than 50 ps ahead of the
# latest sink at SS, so that none of them ends later than the latest and the skew stays near 50 ps.
set core_window 50.0
set sinks {}
foreach pin [get_pins -quiet [all_registers -clock clk -clock_pins]] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
    }
}
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
    lappend sinks [get_pins [get_full_name $macro]/clk]
}
lassign [arrival_range $sinks] core_earliest core_latest
set core_delays 0
foreach pin $sinks {
    if {[get_property $pin arrival_max_rise] < $core_latest - $core_window} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set name [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $early_drivers $name]} {
            dict set early_drivers $name 1
            incr core_delays
        }
    }
}
puts [format "eco: %d clock sinks, arrival %.1f to %.1f ps, %d more clusters over %.0f ps early" \
    [llength $sinks] $core_earliest $core_latest $core_delays $core_window]

set port_delays 0
foreach driver [dict keys $early_drivers] {
    set driver_inst [$block findInst $driver]
    set clock_input [get_pins $driver/[expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects $clock_input] \
        -load_pins $clock_input -buffer_name eco_clock_port_${port_delays}_ -net_name eco_clock_port_net_${port_delays}_
    set buffer [$block findInst [get_full_name [get_cells eco_clock_port_${port_delays}_*]]]
    $buffer setLocation {*}[$driver_inst getLocation]
    incr port_delays
}
lassign [arrival_range $port_clock_pins] slow_earliest slow_latest fast_earliest fast_latest
puts [format "eco: %d clusters delayed by a buffer, port registers now %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
    $port_delays $slow_earliest $slow_latest $fast_earliest $fast_latest]
lassign [arrival_range $sinks] core_earliest core_latest
puts [format "eco: clock sinks now %.1f to %.1f ps at SS" $core_earliest $core_latest]
set_dont_touch [get_cells -quiet eco_clock_port_*]

# the layout program's extraction again for the repairs, whose hold margin was measured on it
read_spef -corner slow $build/eco/route.spef
read_spef -corner fast $build/eco/route.spef

# Every trunk net keeps to M6 and M7 when it is routed again, the new stubs included: legalizing
# around the new buffers moves clock cells, and a trunk net routed again without its layers took
# short runs on M4 and M5 on eco-12.
source [file dirname [info script]]/trunk_nets.tcl
keep_trunk_layers $trunk_nets

# The port budgets count from the mean register arrival, which the delayed clusters moved.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# hold repair
# Hold is repaired here alone, from the extracted wires. On eco-14 the sign-off hold slack of every
# end within 10 ps of zero was at most 0.58 ps below the slack seen here, so ends under 1 ps are
# repaired.
repair_timing -hold -hold_margin 1
repair_timing -setup

# A hold buffer drove 0.348 ns of slew at sign-off on eco-6, against the kit's 0.32 ns.
repair_design -slew_margin 10

# port buffers
# After the repairs, an input that meets anything but a buffer, a delay cell or a register's data
# input, and an output that a gate other than these or an inverter drives, gets a buffer at its pin:
# on eco-7 the two handshake outputs that the reset gates after their register, and rst_n, which
# reaches the asynchronous reset of its synchronizer.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set needs_buffer 0
    switch [$bterm getIoType] {
        INPUT {
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                set data_pin [expr {[$master isSequential] && [[$iterm getMTerm] getName] in {D SI}}]
                if {!$data_pin && ![regexp {^(BUF|HB)} [$master getName]]} {
                    set needs_buffer 1
                }
            }
        }
        OUTPUT {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                set master [[$driver getInst] getMaster]
                if {![$master isSequential] && ![regexp {^(BUF|HB|INV)} [$master getName]]} {
                    set needs_buffer 1
                }
            }
        }
    }
    if {$needs_buffer} {
        puts "eco: port buffer for [$bterm getName]"
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
        incr port_buffers
    }
}
set_dont_touch [get_cells -quiet eco_port_buffer_*]

detailed_placement

# Nets of new or moved cells lose their wires, so that the router draws them again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/eco/drc.rpt

# trunk detours
# The router may leave M6 and M7 to pass a supply landing on a trunk's track, through a short run on
# M4 and M5 (clknet_leaf_0_clk on eco-13). Such a net is routed again with M4 and M5 blocked exactly
# over the places where it left; wider blockages or M2 and M3 caught other nets' wires, and the router
# could not repair them. Wire within 1 um of one of the net's own pins is pin access.
proc trunk_detours {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    set detours {}
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            if {[[$shape cget -layer] getName] ni {M1 M2 M3 M4 M5}} {
                continue
            }
            set box [$shape cget -shape]
            set access 0
            foreach pin $pins {
                set dx [expr {max(0, max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax]))}]
                set dy [expr {max(0, max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax]))}]
                if {max($dx, $dy) <= $dbu} {
                    set access 1
                }
            }
            if {!$access} {
                lappend detours [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $detours
}

set detoured {}
foreach name $trunk_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && [llength [trunk_detours $net]]} {
        lappend detoured $net
    }
}
puts "eco: [llength $detoured] trunk nets leave M6 and M7"
if {[llength $detoured]} {
    set blockages {}
    foreach net $detoured {
        foreach box [trunk_detours $net] {
            foreach layer {M4 M5} {
                lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
            }
        }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/eco/drc.rpt
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    set left 0
    foreach net $detoured {
        if {[$net getWire] eq "NULL" || [llength [trunk_detours $net]]} {
            incr left
        }
    }
    puts "eco: routed [llength $detoured] trunk nets again, $left still leave M6 and M7"
}

# fill again
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/eco/$top.odb
write_def $build/eco/$top.def
write_verilog $build/eco/$top.v

# reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/$top.spef
read_spef -corner slow $build/eco/$top.spef
read_spef -corner fast $build/eco/$top.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $build/eco/endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build/eco/hold_endpoints.rpt

# summary for the layout gate: slack, router markers and nets without wires
report_worst_slack -max -digits 1 > $build/eco/setup.rpt
report_worst_slack -min -digits 1 > $build/eco/hold.rpt
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set summary [open $build/eco/unrouted.rpt w]
puts $summary "unrouted nets $unrouted"
close $summary
