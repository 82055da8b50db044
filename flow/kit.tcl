set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

# slow and fast corners, three thresholds each; the SRAMs have one typical view for both
# The kit ships two fast SIMPLE RVT files; the older one matches the other groups.
define_corners slow fast
foreach corner {slow fast} suffix {SS FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# same cells barred as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICGx*DC_*}
