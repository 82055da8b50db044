source [file dirname [info script]]/kit.tcl

read_db $build/power_grid/$top.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

set scan_enable [port_net scan_en]

# flops to scan flops
# Each flop with a scan twin of the same drive and threshold is replaced under its own name, so that
# the sign-off checks still pair registers by name. SDFH has only QN, like DFFHQN, so the function
# is unchanged and the chains invert at every stage. Flops with an asynchronous clear (the reset
# synchronizers) have no twin and stay plain.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
        if {[string match DFF* $master_name]} {
            dict incr plain $master_name
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}.scan_twin"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "$swapped flops swapped for scan flops"
dict for {master_name count} $plain {
    puts "left plain: $count $master_name"
}

# Synthesis ties the test enable of its own clock gates low, which would hold them shut in shift.
# They take the test enable of the gates that the RTL instantiates (scan_en or test_mode there).
proc tied_low {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [string match TIELO* [[[$pin getInst] getMaster] getName]]
        }
    }
    expr {[llength [$net getBTerms]] == 0}
}
set gates {}
set test_enable ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [tied_low $net]} {
            lappend gates $inst
        } else {
            set test_enable $net
        }
    }
}
if {$test_enable eq ""} {
    set test_enable $scan_enable
}
foreach inst $gates {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $test_enable
}
puts "[llength $gates] inferred clock gates opened by [$test_enable getName]"

write_db $build/scan/$top.odb
write_def $build/scan/$top.def
