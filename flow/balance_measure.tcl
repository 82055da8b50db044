set platform $::env(PLATFORM_DIR)
set corner $::env(BALANCE_CORNER)

# one corner a session, as the skew check times it
set corner_tag [dict get {ss SS ff FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${date}.lib*]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# routed layout of the ECO stage, with the skew check's extraction
set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/routed_layout.tcl

# port registers on clk, by the cell that drives their clock pins
set port_groups {desc_* line_* smp_* apb_*}
set port_cells {}
foreach cell [concat \
    [get_fanout -from [get_ports $port_groups -filter "direction == input"] -flat -only_cells] \
    [get_fanin -to [get_ports $port_groups -filter "direction == output"] -flat -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}
set clusters [dict create]
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || ![dict exists $port_cells [get_full_name $cell]]} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict lappend clusters [get_full_name [get_cells -of_objects $driver]] $pin
}

# Each cluster is timed with its driver at every threshold: the clock arrival range of its port
# registers, the least setup slack at their outputs and the least hold slack at their data inputs.
proc cluster_figures {clock_pins} {
    set arrivals [lmap pin $clock_pins {get_property $pin arrival_max_rise}]
    set setup 1e6
    set hold 1e6
    foreach clock_pin $clock_pins {
        set cell [get_full_name [get_cells -of_objects $clock_pin]]
        foreach pin [get_pins $cell/* -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $setup} {
                set setup $slack
            }
        }
        foreach pin [get_pins $cell/* -filter "direction == input"] {
            if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $hold} {
                set hold $slack
            }
        }
    }
    format "%.2f %.2f %.2f %.2f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $setup $hold
}

set db [ord::get_db]
set block [ord::get_db_block]
set table [open $::env(BALANCE_TABLE) w]
dict for {driver clock_pins} $clusters {
    set inst [$block findInst $driver]
    set own [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $own -> base]} {
        error "balance: no threshold in the name of $own, the driver of $driver"
    }
    foreach vt {SL L R} {
        set master [$db findMaster ${base}_$vt]
        if {$master eq "NULL"} {
            continue
        }
        $inst swapMaster $master
        puts $table "$driver [$master getName] [llength $clock_pins] [cluster_figures $clock_pins]"
    }
    $inst swapMaster [$db findMaster $own]
}
close $table
puts "balance: [dict size $clusters] port clusters timed at $corner"
