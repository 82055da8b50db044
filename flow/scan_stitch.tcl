set block [ord::get_db_block]

# clock domain of every scan flop, traced from its clock pin through gates and buffers to a port
proc clock_root {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set root ""
    foreach port [$net getBTerms] {
        set root [$port getName]
    }
    if {$root eq ""} {
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} {
                continue
            }
            set driver [$pin getInst]
            foreach input {CLK A} {
                set input_pin [$driver findITerm $input]
                if {$input_pin ne "NULL" && [$input_pin getNet] ne "NULL"} {
                    set root [clock_root [$input_pin getNet]]
                    break
                }
            }
        }
    }
    set clock_of_net($net) $root
    return $root
}

# A chain must not end on the first stage of a synchronizer, nor on any flop that captures from the
# other clock. A flop is a safe chain end when a full search of its data cone, stopping at registers,
# finds registers of its own clock only.
proc safe_end {flop} {
    set clock [clock_root [[$flop findITerm CLK] getNet]]
    set visited {}
    set frontier [list [[$flop findITerm D] getNet]]
    for {set depth 0} {[llength $frontier]} {incr depth} {
        if {$depth > 8 || [dict size $visited] > 256} {
            return 0
        }
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            foreach pin [$net getITerms] {
                if {![$pin isOutputSignal] || [dict exists $visited [$pin getInst]]} {
                    continue
                }
                set driver [$pin getInst]
                dict set visited $driver 1
                set clock_pin [$driver findITerm CLK]
                if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                    if {[clock_root [$clock_pin getNet]] ne $clock} {
                        return 0
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return 1
}

set flops_of(clk) {}
set flops_of(pclk) {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk pclk}} {
        error "scan flop [$inst getName] is clocked from '$clock'"
    }
    lappend flops_of($clock) [list $inst [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]]
}
puts "scan flops: [llength $flops_of(clk)] on clk, [llength $flops_of(pclk)] on pclk"

# chain order
# A chain runs north along the west half of its group and back south along the east half, so that
# both ends lie near the test pins on the south edge. The safe flop nearest the end closes it.
proc order_chain {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set up [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
    set chain [lmap flop [concat $up $down] {lindex $flop 0}]
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {[safe_end [lindex $chain $index]]} {
            return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        }
    }
    error "no flop of this chain can end it safely"
}

# 15 balanced core chains in columns of flops, the pclk flops on chain 15
set chain_count 15
set core_flops [lsort -integer -index 1 $flops_of(clk)]
set total [llength $core_flops]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {$index * $total / $chain_count}]
    set last [expr {($index + 1) * $total / $chain_count - 1}]
    lappend chains [order_chain [lrange $core_flops $first $last]]
}

# core chains go to the core test pins in order of their position along the south edge
set pin_places {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend pin_places [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
}
set core_ports [lmap place [lsort -integer -index 1 $pin_places] {lindex $place 0}]
set assignment {}
foreach chain $chains port $core_ports {
    lappend assignment $port $chain
}
lappend assignment 15 [order_chain $flops_of(pclk)]

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# stitch
# scan_out is tied low in the RTL: its driver is cut off and a buffer from the last flop takes over.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set tie_drivers {}
set report [open $build/place_global/scan_chains.rpt w]
foreach {port chain} $assignment {
    set previous [port_net "scan_in\[$port\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName].scan_out"]
            [$flop findITerm QN] connect $previous
        }
    }
    set out_net [port_net "scan_out\[$port\]"]
    foreach pin [$out_net getITerms] {
        if {[$pin isOutputSignal]} {
            $pin disconnect
            lappend tie_drivers [$pin getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last_box [[lindex $chain end] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
    set polarity [expr {[llength $chain] % 2 ? "inverted" : "same"}]
    puts $report "chain $port: [llength $chain] flops, scan_out\[$port\] gives scan_in\[$port\] $polarity"
    foreach flop $chain {
        puts $report "  [$flop getName]"
    }
}
close $report

# the tie cells and buffers that drove scan_out go once nothing reads them
proc unread {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set net [$pin getNet]
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
        }
    }
    return 1
}
while {[llength $tie_drivers]} {
    set inst [lindex $tie_drivers 0]
    set tie_drivers [lrange $tie_drivers 1 end]
    if {[lsearch -exact [$block getInsts] $inst] < 0 || ![unread $inst]} {
        continue
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach pin [[$input getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                lappend tie_drivers [$pin getInst]
            }
        }
    }
    odb::dbInst_destroy $inst
}
