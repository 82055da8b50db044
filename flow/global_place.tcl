source [file dirname [info script]]/kit.tcl

read_db $build/scan/$top.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# the layout program's own settings
if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
}
set_routing_layers -signal M2-M7 -clock M4-M7
source [file dirname [info script]]/padding.tcl

global_placement -timing_driven -density 0.70

# scan chains by location
source [file dirname [info script]]/scan_stitch.tcl

write_db $build/place_global/$top.odb
write_def $build/place_global/$top.def
