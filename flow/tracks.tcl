# kit tracks, x offset and pitch, y offset and pitch
set kit_tracks {
    M1 {0.009 0.036 0.009 0.036}
    M3 {0.009 0.036 0.009 0.036}
    M4 {0.009 0.036 0.012 0.048}
    M5 {0.012 0.048 0.012 0.048}
    M6 {0.012 0.048 0.016 0.064}
    M7 {0.016 0.064 0.016 0.064}
    M8 {0.116 0.080 0.116 0.080}
    M9 {0.116 0.080 0.116 0.080}
}

proc make_kit_tracks {top_layer} {
    set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    foreach layer [lrange $layers 0 [lsearch $layers $top_layer]] {
        if {$layer eq "M2"} {
            # M2 tracks are unevenly spaced, six inside each 0.27 um row and one on its rail, so each of
            # the seven gets a pattern of its own.
            foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
                make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
            }
            continue
        }
        lassign [dict get $::kit_tracks $layer] x_offset x_pitch y_offset y_pitch
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
}

# pins
# A pin that falls on a blocked stretch ({layer from to}) or within two tracks of the last pin on its layer
# moves on along the edge.
proc spread_pins {ports edge from to layers {blocked {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $ports]
    if {$count == 0} return
    set free [free_stretches $from $to $layers $blocked]
    set length 0.0
    foreach piece $free {
        set length [expr {$length + [lindex $piece 1] - [lindex $piece 0]}]
    }
    set step [expr {$length / $count}]
    set last {}
    for {set i 0} {$i < $count} {incr i} {
        set distance [expr {($i + 0.5) * $step}]
        foreach piece $free {
            lassign $piece start end
            set along [expr {$start + $distance}]
            if {$along <= $end} break
            set distance [expr {$distance - ($end - $start)}]
        }
        set turn [expr {$i % [llength $layers]}]
        set best ""
        foreach layer [concat [lrange $layers $turn end] [lrange $layers 0 [expr {$turn - 1}]]] {
            lassign [dict get $::kit_tracks $layer] x_offset x_pitch y_offset y_pitch
            if {$edge in {north south}} {
                set offset $x_offset
                set pitch $x_pitch
            } else {
                set offset $y_offset
                set pitch $y_pitch
            }
            set spot [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
            if {[dict exists $last $layer]} {
                set spot [expr {max($spot, [dict get $last $layer] + 2 * $pitch)}]
            }
            set spot [clear_of $blocked $layer $spot $offset $pitch]
            set shift [expr {abs($spot - $along)}]
            if {$best eq "" || ([lindex $best 2] > $step / 2 && $shift < [lindex $best 2])} {
                set best [list $layer $spot $shift]
            }
        }
        lassign $best layer spot
        if {$spot > $to} {
            fail "no room for [lindex $ports $i] on the $edge edge before $to um"
        }
        dict set last $layer $spot
        switch $edge {
            north { set location [list $spot [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $spot [expr {double([$die yMin]) / $dbu}]] }
            west { set location [list [expr {double([$die xMin]) / $dbu}] $spot] }
            east { set location [list [expr {double([$die xMax]) / $dbu}] $spot] }
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
    }
    puts [format "pins: %d on the %s edge from %.2f to %.2f um, %.3f um apart" $count $edge $from $to $step]
}

# the first track from spot onwards that no blocked stretch of the layer covers
proc clear_of {blocked layer spot offset pitch} {
    set moved 1
    while {$moved} {
        set moved 0
        foreach stretch $blocked {
            lassign $stretch blocked_layer low high
            if {$blocked_layer eq $layer && $spot > $low && $spot < $high} {
                set spot [expr {$offset + $pitch * ceil(($high - $offset) / $pitch)}]
                set moved 1
            }
        }
    }
    return $spot
}

# free stretches of one layer, or the whole stretch when several layers stand in for each other
proc free_stretches {from to layers blocked} {
    set free [list [list $from $to]]
    if {[llength $layers] > 1} {
        return $free
    }
    foreach stretch [lsort -real -index 1 $blocked] {
        lassign $stretch layer low high
        if {$layer ne [lindex $layers 0]} continue
        set next {}
        foreach piece $free {
            lassign $piece start end
            if {$high <= $start || $low >= $end} {
                lappend next $piece
                continue
            }
            if {$low > $start} {
                lappend next [list $start $low]
            }
            if {$high < $end} {
                lappend next [list $high $end]
            }
        }
        set free $next
    }
    return $free
}

# ports in order of their base names, then by bit, and an entry of several names interleaves their bits
proc ports_in_order {names} {
    set ranked {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            set base $name
            set index 0
        }
        for {set position 0} {$position < [llength $names]} {incr position} {
            set member [lsearch -exact [lindex $names $position] $base]
            if {$member >= 0} {
                lappend ranked [list $position $index $member $name]
            }
        }
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]]
    lmap item $sorted { lindex $item 3 }
}
