set top $::env(DESIGN_TOP)
set out $::env(BUILD_DIR)/synth
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner, three thresholds, macros last
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# The smallest drives crowd the pins, and DFFHQx4 has no scan twin. Scan flops come from the scan stage.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* ICGx*DC_*}

# registers stay as the source names them, so the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers

read_slang -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# enable gates on the wide registers, beside the gates the RTL instantiates
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32 -max_bits 64

synthesize -effort medium -stages $out/stages

write_netlist $out/$top.v
report_design_area
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns
report_tns
