source [file dirname [info script]]/kit.tcl

read_db $build/vt/$top.odb
set block [ord::get_db_block]

# netlist without the fill, decap and tap cells, which carry no signal
set physical {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5 TAPCELL} {
        lappend physical ${cell}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells $physical $build/views/$top.v

# The reserved-track blockages would become obstructions over every reserved track, so they are
# taken out here and written as the tracks that the abstract keeps open.
set tracks [open $build/views/reserved_tracks.txt w]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M6 M7}} {
        continue
    }
    puts $tracks "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    odb::dbObstruction_destroy $obstruction
}
close $tracks

write_abstract_lef $build/views/$top.shapes.lef
