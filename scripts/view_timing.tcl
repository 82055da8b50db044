set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)

# the corner's cells, for the block and for the input drivers of the stand-in
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set library [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        if {$group eq "SEQ" && [info exists ::env(CHECK_GATE_MODELS)]} {
            set library $::env(CHECK_GATE_MODELS)/[file tail $library]
        }
        read_liberty $library
    }
}

# the block as laid out, or the stand-in top with the block's abstract and timing view
if {[info exists ::env(CHECK_DEF)]} {
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeram_256x128} {
        read_lef $platform/lef/$macro.lef
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_def $::env(CHECK_DEF)
    read_spef $::env(CHECK_SPEF)
} else {
    read_lef $::env(CHECK_LEF)
    read_liberty $::env(CHECK_LIB)
    read_verilog $::env(CHECK_STAND_IN)
    link_design $::env(CHECK_TOP)
}

# The budgets count from the clock ports here, the same in both sessions, and the clock ports are
# undriven as when the view was written.
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Worst slack of the paths through each port, at setup and at hold. In the stand-in, each port's
# worst path also gives the view's arc: the check's margin at an input, the arrival at an output.
package require json
proc view_arc {port direction side} {
    set way [expr {$direction eq "input" ? "-from" : "-to"}]
    sta::with_output_to_variable report [list report_checks $way $port -path_delay $side -format json]
    set checks [dict get [json::json2dict $report] checks]
    if {![llength $checks]} {
        return none
    }
    set check [lindex $checks 0]
    set arc [dict get $check [expr {$direction eq "input" ? "margin" : "data_arrival_time"}]]
    format %.3f [expr {$arc * 1e12}]
}

set stand_in [expr {![info exists ::env(CHECK_DEF)]}]
set out [open $::env(CHECK_OUT) w]
puts $out "port\tdirection\tmax_slack\tmin_slack\tmax_arc\tmin_arc"
# A port that meets no pin of the block, or that the mode holds constant, has no path, whatever the
# timer reports for it (a held input reads minus its input delay).
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
    if {$port in {VDD VSS}} {
        continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    set net [get_nets -quiet $port]
    set pins [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    set held [expr {[sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}}]
    set figures [lmap side {max min} {
        set slack [get_property $object slack_$side]
        expr {!$pins || $held || $slack eq "INF" || abs($slack) > 1e29 ? "none" : [format %.3f $slack]}
    }]
    foreach side {max min} slack $figures {
        lappend figures [expr {$stand_in && $slack ne "none" ? [view_arc $object $direction $side] : "none"}]
    }
    puts $out [join [list $port $direction {*}$figures] \t]
}
close $out
