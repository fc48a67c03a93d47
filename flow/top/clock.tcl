# clock arrival across both levels
# A tile's registers are clocked its own tree's latency after its gclk pin, which its timing view gives as the
# clock tree path of that pin, from the least (min) to the most (max). The report puts them beside the top's own
# registers at each corner, as flat timing would see them. The SRAMs' clock pins are reported apart, since
# sign-off counts registers alone in skew and latency.
proc tile_tree_latency {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first {pin("gclk")} $text]
    if {$start < 0} {
        fail "$lib_file has no gclk pin"
    }
    set latency {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        if {$at < 0 || ![regexp -start $at {values\("([^"]*)"\)} $text -> values]} {
            fail "$lib_file gives no ${kind}_clock_tree_path on gclk"
        }
        # the third entry stands for an edge of 10 ps at the pin, as the trunk's taps give
        dict set latency $kind [lindex [split $values ,] 2]
    }
    return $latency
}

proc pin_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc report_tile_clocks {name corners} {
    global results_dir
    set libs [dict create ss $::env(TILE_LIB) ff $::env(TILE_FAST_LIB) tt $::env(TILE_TYPICAL_LIB)]
    set text ""
    set sinks [::clock_arrival::sinks gclk]
    foreach corner $corners {
        set tree [tile_tree_latency [dict get $libs $corner]]
        set top {}
        set srams {}
        dict for {pin latency} [dict get $sinks $corner] {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master} {
                lappend srams $latency
            } else {
                lappend top $latency
            }
        }
        if {[llength $srams]} {
            append text [format "%s SRAM clock pins: %d, latency %.1f to %.1f ps\n" $corner [llength $srams] \
                [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
        }
        set low [tcl::mathfunc::min {*}$top]
        set high [tcl::mathfunc::max {*}$top]
        set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
        append text [format "%s top registers: %d, latency %.1f to %.1f ps, mean %.1f\n" $corner [llength $top] \
            $low $high $mean]
        set tile_low ""
        set tile_high ""
        foreach pin [lsort [lmap pin [get_pins -hierarchical g_tile*/gclk] { get_full_name $pin }]] {
            lassign [pin_arrival [get_pins $pin] $corner gclk] early late
            set first [expr {$early + [dict get $tree min]}]
            set last [expr {$late + [dict get $tree max]}]
            append text [format "%s %s: pin %.1f to %.1f ps, registers %.1f to %.1f ps\n" $corner $pin $early $late \
                $first $last]
            set tile_low [expr {$tile_low eq "" ? $first : min($tile_low, $first)}]
            set tile_high [expr {$tile_high eq "" ? $last : max($tile_high, $last)}]
        }
        append text [format "%s both levels: insertion %.1f ps, skew %.1f ps (tiles %.1f to %.1f, top %.1f to %.1f)\n" \
            $corner [expr {max($high, $tile_high)}] [expr {max($high, $tile_high) - min($low, $tile_low)}] \
            $tile_low $tile_high $low $high]
    }
    set file [open $results_dir/${name}_levels.rpt w]
    puts -nonewline $file $text
    close $file
    puts $text
}

# hold from the input ports
# The repairs before the routed ECO hold paths from input ports to a wider margin than the rest, as the ECO does.
# The difference comes off those ports' minimum input delay for the rest of the session.
proc widen_port_hold {margin port_margin} {
    set extra [expr {$port_margin - $margin}]
    set_input_delay {*}$::gclk_edge -min [expr {-$extra}] \
        [concat $::triangle_inputs $::credit_inputs $::bus_inputs $::test_inputs]
    set_input_delay {*}$::rclk_edge -min [expr {-$extra}] [concat $::rclk_test_inputs $::ring_inputs]
}

# cells and nets from the input ports up to the first registers
proc input_cones {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port [concat $::triangle_inputs $::credit_inputs $::bus_inputs $::test_inputs $::rclk_test_inputs \
            $::ring_inputs] {
        lappend queue [[$block findBTerm [get_full_name $port]] getNet]
    }
    set insts {}
    set nets {}
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] ||
                [dict exists $insts [$inst getName]]} continue
            dict set insts [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list [dict keys $insts] [dict keys $nets]]
}
