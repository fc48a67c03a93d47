# SDFHx<n> is DFFHQNx<n> with a scan multiplexer, and like it has only QN
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    return NULL
}

proc is_flop {master_name} {
    return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc net_of_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# swap
# SI stays open until the chains are stitched after global placement.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [net_of_port scan_en]
    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_flop [$master getName]]} continue
        set twin [scan_twin [$master getName]]
        if {$twin eq "NULL"} {
            if {![string match SDF* [$master getName]]} {
                lappend left "[$inst getName] ([$master getName])"
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to their scan twins"
    return $left
}

# the port behind a net, reached backwards through buffers and clock gates
proc port_behind {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# order of a chain
# Both ends face north by default: down the west half and back up the east half. Facing south, the chain runs
# up the west half and back down the east half.
proc order_stripe {flops {ends north}} {
    set xs [lsort -real [lmap flop $flops { lindex [$flop getLocation] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$x < $middle} {
            lappend west [list $y $flop]
        } else {
            lappend east [list $y $flop]
        }
    }
    set down [expr {$ends eq "north" ? "-decreasing" : "-increasing"}]
    set up [expr {$ends eq "north" ? "-increasing" : "-decreasing"}]
    set order {}
    foreach item [lsort -real $down -index 0 $west] {
        lappend order [lindex $item 1]
    }
    foreach item [lsort -real $up -index 0 $east] {
        lappend order [lindex $item 1]
    }
    return $order
}

# east along the south half, back west along the north half
proc order_band {flops} {
    set ys [lsort -real [lmap flop $flops { lindex [$flop getLocation] 1 }]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set south {}
    set north {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$y < $middle} {
            lappend south [list $x $flop]
        } else {
            lappend north [list $x $flop]
        }
    }
    set order {}
    foreach item [lsort -real -increasing -index 0 $south] {
        lappend order [lindex $item 1]
    }
    foreach item [lsort -real -decreasing -index 0 $north] {
        lappend order [lindex $item 1]
    }
    return $order
}

# bands from south to north
proc split_bands {flops count} {
    set sorted [lmap item [lsort -real -index 0 [lmap flop $flops { list [lindex [$flop getLocation] 1] $flop }]] {
        lindex $item 1
    }]
    set chains {}
    set total [llength $sorted]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        lappend chains [order_band [lrange $sorted $first $last]]
    }
    return $chains
}

# stripes from west to east
proc split_stripes {flops count} {
    set sorted [lmap item [lsort -real -index 0 [lmap flop $flops { list [lindex [$flop getLocation] 0] $flop }]] {
        lindex $item 1
    }]
    set chains {}
    set total [llength $sorted]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        lappend chains [order_stripe [lrange $sorted $first $last]]
    }
    return $chains
}

# Until stitching, scan_out is driven by a tie cell, perhaps behind a port buffer. The chain's last QN takes
# the tie's place.
proc connect_scan_out {port last_net} {
    set net [net_of_port $port]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
        $bterm disconnect
        $bterm connect $last_net
    } else {
        set inputs [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set source [[lindex $inputs 0] getNet]
        set tie NULL
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            }
        }
        if {[llength $inputs] != 1 || $tie eq "NULL" || ![string match TIE* [[$tie getMaster] getName]]} {
            fail "$port is driven by logic, not by a constant"
        }
        [lindex $inputs 0] disconnect
        [lindex $inputs 0] connect $last_net
    }
}

proc remove_idle_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

proc qn_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_qn]
        $iterm connect $net
    }
    return $net
}

# chains per clock
proc share_chains {domains chain_count total max_length} {
    set shares {}
    set given 0
    dict for {clock flops} $domains {
        set share [expr {max(int(ceil(double([llength $flops]) / $max_length)),
                             int(double($chain_count) * [llength $flops] / $total))}]
        dict set shares $clock $share
        incr given $share
    }
    while {$given < $chain_count} {
        set longest ""
        dict for {clock flops} $domains {
            if {$longest eq "" || double([llength $flops]) / [dict get $shares $clock] >
                double([llength [dict get $domains $longest]]) / [dict get $shares $longest]} {
                set longest $clock
            }
        }
        dict incr shares $longest
        incr given
    }
    if {$given > $chain_count} {
        fail "the clocks need $given chains, the level has $chain_count"
    }
    return $shares
}

# stitch
# A chain never ends on the first stage of a synchronizer, since a scan port driven by a flop that samples
# another clock fails the crossing check.
proc stitch_scan_chains {max_length listing_file {chain_clocks {}} {first_port 0} {split split_stripes}} {
    set block [ord::get_db_block]
    set port_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
    set chain_count [expr {$port_count - $first_port}]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        dict lappend domains [port_behind [[$inst findITerm CLK] getNet]] $inst
    }
    set total 0
    dict for {clock flops} $domains {
        incr total [llength $flops]
    }
    if {$total > $chain_count * $max_length} {
        fail "$total scan flops do not fit $chain_count chains of $max_length"
    }

    if {[llength $chain_clocks]} {
        set listed [lsort [dict keys $chain_clocks]]
        if {$listed ne [lsort [dict keys $domains]]} {
            fail "the chains are fixed for the clocks $listed, the flops have [lsort [dict keys $domains]]"
        }
        dict for {clock count} $chain_clocks {
            if {[llength [dict get $domains $clock]] > $count * $max_length} {
                fail "[llength [dict get $domains $clock]] flops on $clock do not fit $count chains of $max_length"
            }
        }
        set given [tcl::mathop::+ {*}[dict values $chain_clocks]]
        if {$given != $chain_count} {
            fail "the fixed numbering has $given chains, the level has $chain_count"
        }
        set shares $chain_clocks
        set order [dict keys $chain_clocks]
    } else {
        set shares [share_chains $domains $chain_count $total $max_length]
        set order [lsort [dict keys $domains]]
    }

    set chains {}
    set clocks {}
    foreach clock $order {
        set flops [dict get $domains $clock]
        foreach chain [$split $flops [dict get $shares $clock]] {
            lappend chains $chain
            lappend clocks $clock
        }
        puts "scan: [llength $flops] flops on $clock in [dict get $shares $clock] chains"
    }

    set lengths {}
    set listing {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set chain [lindex $chains $k]
        set tail [llength $chain]
        while {$tail > 1 && [string match *sync*stage1* [[lindex $chain [expr {$tail - 1}]] getName]]} {
            incr tail -1
        }
        if {$tail < [llength $chain]} {
            set chain [concat [lrange $chain 0 [expr {$tail - 2}]] [lrange $chain $tail end] \
                [list [lindex $chain [expr {$tail - 1}]]]]
        }
        set port [expr {$first_port + $k}]
        set previous [net_of_port scan_in\[$port\]]
        foreach flop $chain {
            [$flop findITerm SI] connect $previous
            if {[port_behind [[$flop findITerm SE] getNet]] ne "scan_en"} {
                fail "[$flop getName] has SE off scan_en"
            }
            set previous [qn_net $flop]
        }
        connect_scan_out scan_out\[$port\] $previous
        lappend lengths [llength $chain]
        lappend listing "chain $port [lindex $clocks $k] [llength $chain]" {*}[lmap flop $chain { $flop getName }]
    }
    remove_idle_ties
    puts "scan: $chain_count chains, lengths $lengths"

    set file [open $listing_file w]
    puts $file [join $listing \n]
    close $file
}

# Hold paths are read, since a functional mode may drop the scan ports' setup check.
proc check_scan_port_clocks {} {
    set faults {}
    foreach port [get_ports -quiet {scan_in[*] scan_out[*]}] {
        set name [get_full_name $port]
        set direction [expr {[string match scan_in* $name] ? "-from" : "-to"}]
        set paths [find_timing_paths $direction $port -path_delay min -group_path_count 1]
        if {![llength $paths]} {
            lappend faults "$name is not timed"
            continue
        }
        foreach path $paths {
            set start [get_property $path startpoint_clock]
            set end [get_property $path endpoint_clock]
            if {$start eq "" || $end eq "" || [get_name $start] ne [get_name $end]} {
                lappend faults "$name is timed from [get_name $start] to [get_name $end]"
            }
        }
    }
    if {[llength $faults]} {
        fail "[llength $faults] scan ports timed on another clock than their chain: [lrange $faults 0 9]"
    }
    puts "scan: every scan port is timed on its chain's clock"
}
