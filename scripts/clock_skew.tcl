set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set core_skew_limit 60.0
set port_spread_limit 30.0
set port_groups {desc_* line_* smp_* apb_*}

# views of the corner
set corner_tag [dict get {ss SS ff FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib*]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# routed layout, extracted
source [file dirname [info script]]/routed_layout.tcl
report_checks -path_delay min_max -format end -group_path_count 1

# clock pins of registers and macros, by clock
proc clock_sinks {clock} {
    set pins {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
        set pin [get_pins -quiet [get_full_name $macro]/clk]
        if {[llength $pin] && [lsearch [get_property $pin clocks] $clock] >= 0} {
            lappend pins $pin
        }
    }
    return $pins
}

proc spread {pins} {
    set arrivals [lsort -real -index 0 [lmap pin $pins {list [get_property $pin arrival_max_rise] [get_full_name $pin]}]]
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    puts "  earliest $first, latest $last"
    list $earliest $latest [expr {$latest - $earliest}]
}

set failures 0

# core clock over every sink
set sinks [clock_sinks clk]
if {[llength $sinks] == 0} {
    puts "SKEW FAIL: no sinks of clk"
    exit 1
}
lassign [spread $sinks] earliest latest skew
puts [format "clk, %s: %d sinks, arrival %.1f to %.1f ps, skew %.1f ps (limit %.0f)" \
    $corner [llength $sinks] $earliest $latest $skew $core_skew_limit]
puts [format "FIGURE core_skew_%s_ps %.1f" $corner $skew]
if {$skew > $core_skew_limit} {
    incr failures
}

# registers on port paths, each clock apart
set touched {}
set port_cells [concat \
    [get_fanout -from [get_ports $port_groups -filter "direction == input"] -flat -only_cells] \
    [get_fanin -to [get_ports $port_groups -filter "direction == output"] -flat -only_cells]]
foreach cell $port_cells {
    dict set touched [get_full_name $cell] 1
}
foreach clock {clk pclk} {
    set pins {}
    foreach pin [clock_sinks $clock] {
        if {[dict exists $touched [get_full_name [get_cells -of_objects $pin]]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        puts "SKEW FAIL: no port registers on $clock"
        exit 1
    }
    lassign [spread $pins] earliest latest width
    puts [format "%s port registers, %s: %d, arrival %.1f to %.1f ps, spread %.1f ps (limit %.0f)" \
        $clock $corner [llength $pins] $earliest $latest $width $port_spread_limit]
    puts [format "FIGURE port_spread_%s_%s_ps %.1f" $clock $corner $width]
    if {$width > $port_spread_limit} {
        incr failures
    }
}

if {$failures} {
    puts "SKEW FAIL: $failures figures over their limits at $corner"
    exit 1
}
puts "SKEW PASS at $corner"
