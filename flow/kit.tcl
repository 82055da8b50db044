set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

# slow corner, three thresholds
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# same cells barred as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICGx*DC_*}
