set platform $::env(PLATFORM_DIR)
set ratio_limit 15.0

# typical corner, as the sign-off power check
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib*]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# routed layout, extracted
source [file dirname [info script]]/routed_layout.tcl

# standard-cell power of each run, macros and pads left out
proc cell_power {saif} {
    read_saif -scope $::env(SAIF_SCOPE) $saif
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    puts $text
    if {![regexp -line {^saif\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> missing]
        || $missing > 0.05 * ($annotated + $missing)} {
        puts "POWER FAIL: $saif leaves too many pins without activity"
        exit 1
    }
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    puts $text
    foreach group {Total Macro Pad} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts($group)]} {
            puts "POWER FAIL: no $group row in the power report"
            exit 1
        }
    }
    expr {1000.0 * ($watts(Total) - $watts(Macro) - $watts(Pad))}
}

set idle [cell_power $::env(IDLE_SAIF)]
set workload [cell_power $::env(WORKLOAD_SAIF)]
if {$workload <= 0.0} {
    puts "POWER FAIL: no standard-cell power in the workload run"
    exit 1
}
set ratio [expr {100.0 * $idle / $workload}]
puts [format "standard-cell power: idle %.3f mW, workload %.3f mW, ratio %.2f%% (limit %.0f%%)" \
    $idle $workload $ratio $ratio_limit]
puts [format "FIGURE idle_power_mw %.3f" $idle]
puts [format "FIGURE workload_power_mw %.3f" $workload]
puts [format "FIGURE idle_power_pct %.2f" $ratio]
if {$ratio > $ratio_limit} {
    puts "POWER FAIL: idle ratio over the limit"
    exit 1
}
puts "POWER PASS"
