# One site each side of every clocked cell (flip-flops, latches, clock gates) and of every cell of
# five or more signal pins, counted from the kit's LEF without supply pins.
set padded {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set signal_pins 0
        set clocked 0
        foreach pin [$master getMTerms] {
            switch [$pin getSigType] {
                POWER - GROUND { }
                CLOCK { incr signal_pins; set clocked 1 }
                default { incr signal_pins }
            }
        }
        if {$clocked || $signal_pins >= 5} {
            lappend padded [$master getName]
        }
    }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "[llength $padded] masters padded by one site each side"
