set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# macros, cells and the wires of M2 to M4, without the upper layers, the supply mesh and the reserved
# tracks, which would cover the rest
save_image -resolution 0.7 \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    $::env(PICTURE)
