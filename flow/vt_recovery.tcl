source [file dirname [info script]]/kit.tcl

read_db $build/balance/$top.odb
read_spef -corner slow $build/eco/$top.spef
read_spef -corner fast $build/eco/$top.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set block [ord::get_db_block]

# Leakage is given back by moving cells with setup slack to a higher threshold. A cell of one size
# and function has the same outline and pins at every threshold, so the routing and the extracted
# wires stay as they are.

# clock network
# Clock buffers, inverters and gates keep their thresholds, since their delays set the skew.
set clock_insts [dict create]
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [dict exists $clock_insts [$inst getName]] || [$master isBlock]} {
            continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            continue
        }
        dict set clock_insts [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "vt: [dict size $clock_insts] clock network cells kept"

# A swap stays where every path through the cell keeps 20 ps of setup slack at SS, and its output
# slew stays within the margin of the ECO's electrical repair. On eco-18 sign-off read the worst
# path 5.4 ps below this timer, so the margin also keeps release 1.0's +4.6 ps.
set setup_margin 20.0
set slew_limit [expr {0.9 * 320.0}]

proc setup_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc output_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc threshold_count {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller] && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
            dict incr counts $flavor
        }
    }
    return $counts
}
puts "vt: cells by threshold before: [threshold_count]"

# SLVT to LVT, then LVT to RVT, the cells with most slack first
foreach {from to} {SL L L R} {
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![regexp "^(.*)_ASAP7_75t_${from}\$" $name -> stem] || [$master isSequential] || [$master isFiller]
            || [$inst isDoNotTouch] || [dict exists $clock_insts [$inst getName]]} {
            continue
        }
        if {[llength [get_lib_cells -quiet */${stem}_ASAP7_75t_${to}]] == 0} {
            continue
        }
        set slack [setup_slack [$inst getName]]
        if {$slack > $setup_margin} {
            lappend candidates [list [$inst getName] $slack $name ${stem}_ASAP7_75t_${to}]
        }
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate inst slack old new
        replace_cell $inst $new
        if {[setup_slack $inst] < $setup_margin || [output_slew $inst] > $slew_limit} {
            replace_cell $inst $old
        } else {
            incr swapped
        }
    }
    puts "vt: $from to $to: [llength $candidates] cells above the margin, $swapped swapped"
}
puts "vt: cells by threshold after: [threshold_count]"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    error "vt: negative slack after the threshold swaps"
}

write_db $build/vt/$top.odb
write_def $build/vt/$top.def
write_verilog $build/vt/$top.v
