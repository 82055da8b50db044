set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $build/route/$top.def

# the routed design as OpenROAD extracts it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/extract/$top.spef
