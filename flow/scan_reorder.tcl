set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains as stitched after global placement
set chains {}
set file [open $build/place_global/scan_chains.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+):} $line -> port]} {
        dict set chains $port {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan flop $name of chain $port is missing"
        }
        dict lappend chains $port $inst
    }
}
close $file

proc leaf_net {flop} {
    [[$flop findITerm CLK] getNet] getName
}

proc place_of {flop} {
    set box [$flop getBBox]
    list [$box xCenter] [$box yCenter]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc nearest {place candidates} {
    set best ""
    set best_distance inf
    foreach {key candidate_place} $candidates {
        set candidate_distance [distance $place $candidate_place]
        if {$candidate_distance < $best_distance} {
            set best $key
            set best_distance $candidate_distance
        }
    }
    return $best
}

proc chain_length {chain} {
    set length 0
    foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
        set length [expr {$length + [distance [place_of $previous] [place_of $flop]]}]
    }
    return $length
}

proc shared_links {chain} {
    set shared 0
    foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
        if {[leaf_net $previous] eq [leaf_net $flop]} {
            incr shared
        }
    }
    return $shared
}

# clock drivers from the root down to a leaf net
proc tree_path {net} {
    set path {}
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set path [linsert $path 0 [$inst getName]]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

# early arrival at the fast corner, at a clock driver's output
proc driver_arrival {name} {
    global driver_arrivals
    if {![dict exists $driver_arrivals $name]} {
        set pin [get_pins -quiet $name/Y]
        if {![llength $pin]} {
            set pin [get_pins -quiet $name/GCLK]
        }
        dict set driver_arrivals $name [get_property $pin arrival_min_rise]
    }
    dict get $driver_arrivals $name
}
set driver_arrivals [dict create]

# Hold cost of a link between two clusters: the capture clock late and the launch clock early, less
# the derates on the path that the two share, at the fast corner.
proc link_cost {from to} {
    global cluster_arrivals cluster_paths early late
    set shared 0
    foreach a [dict get $cluster_paths $from] b [dict get $cluster_paths $to] {
        if {$a ne $b} {
            break
        }
        set shared [driver_arrival $a]
    }
    set launch [dict get $cluster_arrivals $from]
    set capture [dict get $cluster_arrivals $to]
    expr {$capture * $late / $early - $launch - $shared * ($late - $early) / $early}
}
set early 0.95
set late 1.05

# The chains were ordered by location before the tree existed, so most neighbours in a chain hang on
# different leaf buffers, and the skew between them and the 5% derates on the clock paths that they
# do not share make the shift path a hold miss. Each chain keeps its flops and its safe last flop,
# and is walked again cluster by cluster: the next cluster is the nearest one, with every ps of
# link cost over the free allowance counted as 20 um of chain wire. Within a cluster the flops follow
# by nearest neighbour, and the last flop's cluster comes at the end.
set free_cost 5.0
set wire_per_ps 20.0
set cluster_arrivals [dict create]
set cluster_paths [dict create]
set report [open $build/clock_tree/scan_chains.rpt w]
set shared_before 0
set shared_after 0
set length_before 0
set length_after 0
set costly_links 0
foreach port [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $port]
    set last [lindex $chain end]
    incr shared_before [shared_links $chain]
    set length_before [expr {$length_before + [chain_length $chain]}]

    set clusters [dict create]
    foreach flop [lrange $chain 0 end-1] {
        dict lappend clusters [leaf_net $flop] $flop
    }
    set final_cluster [leaf_net $last]

    set centres [dict create]
    foreach {net flops} [concat $clusters [list $final_cluster [list $last]]] {
        if {[dict exists $cluster_paths $net]} {
            continue
        }
        set x 0
        set y 0
        set arrival 0
        foreach flop $flops {
            lassign [place_of $flop] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
            set arrival [expr {$arrival + [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]}]
        }
        set count [llength $flops]
        dict set cluster_arrivals $net [expr {$arrival / $count}]
        dict set cluster_paths $net [tree_path [[[lindex $flops 0] findITerm CLK] getNet]]
    }
    dict for {net flops} $clusters {
        set x 0
        set y 0
        foreach flop $flops {
            lassign [place_of $flop] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
        }
        dict set centres $net [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
    }

    set order {}
    set place [place_of [lindex $chain 0]]
    set current ""
    while {[dict size $clusters]} {
        set open $centres
        if {[dict size $open] > 1} {
            dict unset open $final_cluster
        }
        set best ""
        set best_score inf
        dict for {net centre} $open {
            set cost [expr {$current eq "" ? 0.0 : [link_cost $current $net]}]
            set score [expr {[distance $place $centre] / double($dbu) + $wire_per_ps * max(0.0, $cost - $free_cost)}]
            if {$score < $best_score} {
                set best $net
                set best_score $score
                set best_cost $cost
            }
        }
        set net $best
        if {$best_cost > $free_cost} {
            incr costly_links
        }
        set current $net
        dict unset centres $net
        set members {}
        foreach flop [dict get $clusters $net] {
            lappend members $flop [place_of $flop]
        }
        dict unset clusters $net
        while {[llength $members]} {
            set flop [nearest $place $members]
            set place [dict get $members $flop]
            dict unset members $flop
            lappend order $flop
        }
    }
    if {$current ne "" && $final_cluster ne $current && [link_cost $current $final_cluster] > $free_cost} {
        incr costly_links
    }
    lappend order $last
    if {[llength $order] != [llength $chain]} {
        error "chain $port: [llength $order] flops after reordering, [llength $chain] before"
    }
    incr shared_after [shared_links $order]
    set length_after [expr {$length_after + [chain_length $order]}]

    # stitch again from the net that feeds the chain today
    set previous [[[lindex $chain 0] findITerm SI] getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    set polarity [expr {[llength $order] % 2 ? "inverted" : "same"}]
    puts $report "chain $port: [llength $order] flops, scan_out\[$port\] gives scan_in\[$port\] $polarity"
    foreach flop $order {
        puts $report "  [$flop getName]"
    }
}
close $report
puts "scan reorder: chain links on one leaf buffer, $shared_before before and $shared_after after"
puts "scan reorder: $costly_links links between clusters cost more than $free_cost ps of hold"
puts [format "scan reorder: chain wire %.0f um before and %.0f um after" \
    [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]
