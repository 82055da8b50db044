set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc edge_of {box die} {
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

# longest routed port net at each edge, with the cells that it meets
set longest [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set length 0
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set segment [$shape cget -shape]
            if {![$segment isVia]} {
                set length [expr {$length + [$segment getLength]}]
            }
        }
    }
    set length [expr {$length / double($dbu)}]
    set edge [edge_of [$bterm getBBox] $die]
    if {![dict exists $longest $edge] || $length > [lindex [dict get $longest $edge] 1]} {
        set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        dict set longest $edge [list [$bterm getName] $length $cells]
    }
}
foreach edge {north east south west} {
    if {![dict exists $longest $edge]} {
        puts "$edge: no routed port net"
        continue
    }
    lassign [dict get $longest $edge] port length cells
    puts [format "%-5s %-16s %7.1f um, %d pins: %s" $edge $port $length [llength $cells] [lsort -unique $cells]]
}
