set build $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

read_db $build/eco/$top.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Port clusters are balanced after the ECO's routing by the threshold of their clock driver, which
# keeps every outline, pin and wire and is a finer step than a buffer: LVT delays a cluster by about
# 7 ps at SS and 2.6 ps at FF, RVT by about 19 and 6.5 ps. Each driver was timed at every threshold,
# one corner a session and on the skew check's extraction (balance_measure.tcl).
set figures [dict create]
foreach corner {ss ff} {
    set file [open $build/balance/$corner.txt]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line driver master registers earliest latest setup hold
        dict set figures $corner $driver $master [list $earliest $latest $setup $hold]
    }
    close $file
}
set drivers [dict keys [dict get $figures ss]]
if {[lsort $drivers] ne [lsort [dict keys [dict get $figures ff]]]} {
    error "balance: the two corners name different port clusters"
}

proc figure {corner driver master index} {
    lindex [dict get $::figures $corner $driver $master] $index
}

# The latest cluster at each corner stays as it is. A cluster that starts more than the window
# before it gets the first threshold that brings it inside at both corners, ends no later than the
# latest, and keeps 20 ps of setup slack at SS and 3 ps of hold slack at both corners.
set setup_margin 20.0
set hold_margin 3.0
set own [dict create]
foreach driver $drivers {
    dict set own $driver [[[$block findInst $driver] getMaster] getName]
}
foreach corner {ss ff} {
    dict set latest_arrival $corner [tcl::mathfunc::max {*}[lmap driver $drivers {figure $corner $driver [dict get $own $driver] 1}]]
}

proc choose {window} {
    set choice [dict create]
    set outside 0
    foreach driver $::drivers {
        set own [dict get $::own $driver]
        set chosen ""
        foreach master [dict keys [dict get $::figures ss $driver]] {
            if {[figure ff $driver $master 0] < [figure ff $driver $own 0]} {
                continue
            }
            set fits 1
            foreach corner {ss ff} {
                if {[figure $corner $driver $master 0] < [dict get $::latest_arrival $corner] - $window
                    || ($master ne $own && [figure $corner $driver $master 1] > [dict get $::latest_arrival $corner])
                    || ($master ne $own && [figure $corner $driver $master 3] < $::hold_margin)} {
                    set fits 0
                }
            }
            if {$master ne $own && [figure ss $driver $master 2] < $::setup_margin} {
                set fits 0
            }
            if {$fits && ($chosen eq "" || [figure ff $driver $master 0] < [figure ff $driver $chosen 0])} {
                set chosen $master
            }
        }
        if {$chosen eq ""} {
            set chosen $own
            incr outside
        }
        dict set choice $driver $chosen
    }
    list $outside $choice
}

# the narrowest window in steps of 0.5 ps that every cluster fits
foreach window {26.0 26.5 27.0 27.5 28.0 28.5 29.0 29.5 30.0} {
    lassign [choose $window] outside choice
    if {$outside == 0} {
        break
    }
}
if {$outside} {
    puts "balance: $outside port clusters stay outside $window ps"
}

set swapped 0
dict for {driver master} $choice {
    if {$master ne [dict get $own $driver]} {
        puts "balance: $driver [dict get $own $driver] to $master"
        [$block findInst $driver] swapMaster [$db findMaster $master]
        incr swapped
    }
}
foreach corner {ss ff} {
    set arrivals [concat {*}[lmap {driver master} $choice {lrange [dict get $figures $corner $driver $master] 0 1}]]
    puts [format "balance: %s port registers %.1f to %.1f ps, spread %.1f ps (window %.1f)" $corner \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $window]
}
puts "balance: [llength $drivers] port clusters, $swapped drivers on a slower threshold"

write_db $build/balance/$top.odb
write_def $build/balance/$top.def
write_verilog $build/balance/$top.v
