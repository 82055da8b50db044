read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

# An unrouted net would extract to nothing and pass unseen.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    set terminals [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {[$net getSigType] ni {POWER GROUND} && $terminals > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    puts "FAIL: $unrouted nets of $::env(CHECK_DEF) are not routed"
    exit 1
}

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
