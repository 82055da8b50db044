source [file dirname [info script]]/kit.tcl

read_db $build/floorplan/$top.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The via stacks from M5 to M8 must miss the reserved M6 and M7 tracks (every fourth, from the die
# origin), which pdngen does not know. M5 stripes are therefore centred on an M7 track midway between
# two reserved ones, M8 straps on such an M6 track, and the stacks are single cuts placed on those
# tracks below. Pitches are whole numbers of four tracks, so every stack lands alike.
proc midway_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set midway {}
    for {set index 2} {$index < [llength $tracks]} {incr index 4} {
        lappend midway [lindex $tracks $index]
    }
    return $midway
}

proc first_after {tracks edge} {
    foreach track $tracks {
        if {$track >= $edge} {
            return $track
        }
    }
}

set core [$block getCoreArea]
set m7_midway [midway_tracks M7]
set m6_midway [midway_tracks M6]
set stripe_offset [expr {([first_after $m7_midway [expr {[$core xMin] + 2 * $dbu}]] - [$core xMin]) / double($dbu)}]
set strap_offset [expr {([first_after $m6_midway [expr {[$core yMin] + 2 * $dbu}]] - [$core yMin]) / double($dbu)}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.136 -pitch 5.12 -offset $stripe_offset
add_pdn_stripe -grid core -layer M8 -width 1.56 -spacing 1.0 -pitch 5.12 -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.56 -spacing 1.0 -pitch 5.12 -offset [expr {$stripe_offset + 2.56}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins (M4) join the M5 stripes that cross the macros
define_pdn_grid -name sram -macro -cells {fakeram_.*} -voltage_domains CORE -halo 1.08
add_pdn_connect -grid sram -layers {M4 M5}

pdngen -skip_trim

# stacks from M5 to M8
# Each stack sits where an M5 stripe crosses an M8 strap of its net, on every midway M6 track under
# the strap. The M6 and M7 landings are stretched to the layers' least area. Only every other strap
# of a net gets stacks: the straps carry the current across the die, and stacks under all of them
# took enough of M6 and M7 to cost 34 ps of setup.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set landing 40
set stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set stripes {}
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            switch [[$box getTechLayer] getName] {
                M5 { lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                M8 { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
        }
    }
    set rows [lsort -integer -unique [lmap strap $straps {lindex $strap 1}]]
    set stacked_rows [lmap {row skipped} $rows {set row}]
    set stacked_straps {}
    foreach strap $straps {
        if {[lindex $strap 1] in $stacked_rows} {
            lappend stacked_straps $strap
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach stripe $stripes {
        lassign $stripe stripe_left stripe_bottom stripe_right stripe_top
        set x [first_after $m7_midway $stripe_left]
        if {$x eq "" || $x > $stripe_right} {
            error "M5 stripe of $net_name at $stripe_left has no midway M7 track"
        }
        foreach strap $stacked_straps {
            lassign $strap strap_left strap_bottom strap_right strap_top
            if {$x < $strap_left || $x > $strap_right} {
                continue
            }
            foreach y $m6_midway {
                if {$y - $landing < max($strap_bottom, $stripe_bottom) || $y + $landing > min($strap_top, $stripe_top)} {
                    continue
                }
                odb::dbSBox_create $swire $via56 $x $y STRIPE
                odb::dbSBox_create $swire $via67 $x $y STRIPE
                odb::dbSBox_create $swire $via78 $x $y STRIPE
                odb::dbSBox_create $swire $m6 [expr {$x - $landing}] [expr {$y - 16}] [expr {$x + $landing}] [expr {$y + 16}] STRIPE
                odb::dbSBox_create $swire $m7 [expr {$x - 16}] [expr {$y - $landing}] [expr {$x + 16}] [expr {$y + $landing}] STRIPE
                incr stacks
            }
        }
    }
}
puts "$stacks stacks from M5 to M8"
check_power_grid -net VDD -error_file $build/power_grid/vdd.rpt
check_power_grid -net VSS -error_file $build/power_grid/vss.rpt

write_db $build/power_grid/$top.odb
write_def $build/power_grid/$top.def
