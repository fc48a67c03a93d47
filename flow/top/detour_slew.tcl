# Slew at SS at the load pins of a detour list in a layout of the top, against the limit that placement gives each
# pin's net and against the routed ECO's. Parasitics come from SPEF when one is given, else from the placement.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries $::env(TILE_LEF) $::env(TILE_LIB)
read_db $::env(DB)
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set block [ord::get_db_block]

# the list, matched by load pin as placement matches it
set lines 0
set repair_named 0
set matched 0
set pins {}
set file [open $::env(LIST)]
foreach line [split [string trim [read $file]] \n] {
    if {[string match #* $line]} continue
    incr lines
    set ratio [lindex $line 0]
    set limit [expr {max($detour_slew_floor, 10 * int($eco_slew_limit / $ratio / 10))}]
    if {[regexp {^net\d+$} [lindex $line 3]]} {
        incr repair_named
    }
    set found 0
    foreach load [lrange $line 4 end] {
        set cut [string last / $load]
        set inst [$block findInst [string range $load 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $load [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        set found 1
        set name [[$iterm getNet] getName]
        if {![dict exists $pins $load] || $limit < [dict get $pins $load limit]} {
            dict set pins $load [dict create limit $limit net $name]
        }
    }
    incr matched $found
}
close $file
if {!$lines} {
    fail "no nets in $::env(LIST)"
}
if {![dict size $pins]} {
    fail "no load pin of $::env(LIST) in $::env(DB)"
}

# each net keeps the lowest limit of its pins, as at placement
set net_limits {}
dict for {load entry} $pins {
    set name [dict get $entry net]
    set limit [dict get $entry limit]
    if {![dict exists $net_limits $name] || $limit < [dict get $net_limits $name]} {
        dict set net_limits $name $limit
    }
}

# slew at each pin against its net's limit and the ECO's
set over_limit 0
set over_eco 0
set over_eco_pins {}
set worst 0.0
set worst_pin ""
set slews {}
dict for {load entry} $pins {
    set pin [get_pins -quiet $load]
    if {![llength $pin]} {
        fail "the timer has no pin $load"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "no slew at $load"
    }
    lappend slews $slew
    if {$slew > [dict get $net_limits [dict get $entry net]]} {
        incr over_limit
    }
    if {$slew > $eco_slew_limit} {
        incr over_eco
        lappend over_eco_pins [list $load $slew [dict get $entry net]]
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $load
    }
}
set slews [lsort -real $slews]
set median [lindex $slews [expr {[llength $slews] / 2}]]

set report [list \
    "detour list $::env(LIST) on $::env(DB), $parasitics, SS" \
    "nets listed: $lines" \
    "listed nets named by a repair of the listed layout (netN): $repair_named" \
    "listed nets with a load pin in the layout: $matched" \
    "load pins found: [dict size $pins], on [dict size $net_limits] nets" \
    [format "slew at those pins: median %.1f ps, worst %.1f ps at %s" $median $worst $worst_pin] \
    "pins over their net's limit: $over_limit" \
    "pins over $eco_slew_limit ps: $over_eco"]
set by_limit {}
dict for {name limit} $net_limits {
    dict incr by_limit $limit
}
foreach limit [lsort -integer [dict keys $by_limit]] {
    lappend report "nets with a limit of $limit ps: [dict get $by_limit $limit]"
}
if {$over_eco} {
    set over_nets [lsort -unique [lmap item $over_eco_pins { lindex $item 2 }]]
    lappend report "nets of those pins: [llength $over_nets]"
    foreach item [lsort -real -decreasing -index 1 $over_eco_pins] {
        lappend report [format "  over: %s %.1f ps, net %s" {*}$item]
    }
}
set file [open $::env(OUT) w]
puts $file [join $report \n]
close $file
puts [join $report \n]
