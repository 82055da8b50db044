set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)
set corner $::env(VIEW_CORNER)
set view $::env(VIEW_NAME)
set_thread_count $::env(THREADS)

# One corner a session: with both loaded, the fast view would take the slow clock-to-output times.
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/vt/$top.odb

# The clock ports stay undriven (TIMING_VIEW), since a driver there would count into every arc.
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/eco/$top.spef

write_timing_model -library_name ${top}_$view -cell_name $top $build/timing_$view/$top.lib

# mean register arrival of each clock from its port, which the port budgets count from
set ::clock_tree_built 1
set report [open $build/timing_$view/clock_arrival.rpt w]
foreach clock {clk pclk} {
    puts $report [format "%s %s mean register arrival %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}
close $report

# The SRAM delays inside the arcs come from the kit's typical-only macro views.
set file [open $build/timing_$view/$top.lib]
set text [read $file]
close $file
set note "SRAM delays from typical-only macro views, taken at this corner with a 10% derate: an estimate"
if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
    error "timing view: no comment attribute in the written model"
}
set file [open $build/timing_$view/$top.lib w]
puts -nonewline $file $text
close $file
