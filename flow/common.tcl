set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir
set_thread_count $::env(THREADS)
source $::env(PNR_HOOKS)

# cells, the SRAM and any blocks of the level
proc read_lefs {block_lefs} {
    global platform_dir
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef [concat $::env(SRAM_LEF) $block_lefs] {
        read_lef $lef
    }
}

proc read_libraries {{block_lefs {}} {block_libs {}}} {
    read_lefs $block_lefs
    foreach lib [concat $::env(LIB_FILES) $::env(SRAM_LIB) $block_libs] {
        read_liberty $lib
    }
}

# the SRAM's single typical view joins every corner
proc read_corner_libraries {corners {block_lefs {}}} {
    read_lefs $block_lefs
    define_corners {*}[dict keys $corners]
    dict for {corner files} $corners {
        foreach lib [concat $files $::env(SRAM_LIB)] {
            read_liberty -corner $corner $lib
        }
    }
}

# The fast libraries give XOR2 and XNOR2 one more arc group than the slow ones, and the timer notes it at the
# first link. Linking here keeps the note out of the constraints' reading, which must be silent.
proc link_corners {} {
    with_output_to_variable log {report_worst_slack -max}
    puts [join [lsearch -all -inline [split $log \n] {*STA-1122*}] \n]
}

proc open_stage {name} {
    global results_dir
    read_db $results_dir/$name.odb
}

# the DEF goes beside the database, since the picture and the early sign-off read DEF only
proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
    write_def $results_dir/$name.def
}

proc fail {message} {
    puts "ERROR: $message"
    error $message
}

# constraints
# Each SDC pattern must match something, so that a renamed register or port stops the stage instead of
# leaving a constraint on nothing. A warning while reading is an error too.
set strict_queries {
    get_ports {-filter -of_objects}
    get_pins {-filter -of_objects}
    get_cells {-filter -of_objects}
    get_nets {-filter -of_objects}
    get_clocks {-filter}
    get_lib_cells {-filter -of_objects}
}

proc strict_query {command args} {
    set options {}
    set patterns {}
    set quiet 0
    set valued [dict get $::strict_queries $command]
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in $valued} {
            lappend options $word [lindex $args [incr i]]
        } elseif {$word eq "-quiet"} {
            set quiet 1
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {!$quiet && "-of_objects" ni $options} {
        foreach pattern $patterns {
            if {[llength [strict_query_original_$command -quiet {*}$options $pattern]] == 0} {
                error "$command: '$pattern' matches nothing"
            }
        }
    }
    uplevel 1 [list strict_query_original_$command {*}$args]
}

proc read_constraints {sdc} {
    foreach command [dict keys $::strict_queries] {
        rename ::$command ::strict_query_original_$command
        interp alias {} ::$command {} strict_query $command
    }
    # passed as a list, since the timer runs it at the global level
    set failed [catch {with_output_to_variable log [list read_sdc $sdc]} message]
    foreach command [dict keys $::strict_queries] {
        interp alias {} ::$command {}
        rename ::strict_query_original_$command ::$command
    }
    if {$failed} {
        fail "$sdc: $message"
    }
    puts -nonewline $log
    set warnings [lsearch -all -inline -regexp [split $log \n] {^\[?(WARNING|Warning)}]
    if {[llength $warnings]} {
        fail "$sdc: [llength $warnings] warnings while reading the constraints"
    }
}

# check_setup prints nothing for a fully constrained design
# The spare flops' clock pins are tied by design (flow/spares.tcl), so the unclocked register pins named spare_*
# are left out and counted; any other pin in any section fails.
proc check_constraints {} {
    with_output_to_variable log {check_setup -verbose}
    puts -nonewline $log
    set sections {}
    set spare_pins 0
    foreach line [split $log \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^\S} $line]} {
            lappend sections [list $line {}]
        } elseif {[llength $sections] && [string match "*unclocked register*" [lindex $sections end 0]] &&
                  [regexp {^\s+spare_\S+/CLK$} $line]} {
            incr spare_pins
        } elseif {[llength $sections]} {
            lset sections end 1 [concat [lindex $sections end 1] [list [string trim $line]]]
        } else {
            lappend sections [list $line {}]
        }
    }
    set faults [lmap section $sections {
        lassign $section summary items
        if {[string match "*unclocked register*" $summary] && ![llength $items]} continue
        set summary
    }]
    if {$spare_pins} {
        puts "check_setup: $spare_pins unclocked clock pins of spare flops left out, tied by design"
    }
    if {[llength $faults]} {
        fail "check_setup: [join $faults {; }]"
    }
}

# supplies
# global_connect leaves a supply pin that is already on another net alone, so every pin is looked at.
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        fail "[llength $faults] supply pins not on their supply net: [lrange $faults 0 9]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName]} message]} {
            fail "power grid of [$net getName]: $message"
        }
    }
}

# macros
# A macro turned by 90 degrees would put its fins across the rows' fins.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
            continue
        }
        if {[$inst getOrient] ni {R0 R180 MX MY}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults]} {
        fail "[llength $faults] illegal macros: [lrange $faults 0 9]"
    }
    puts "macros: [llength $macros] placed legally"
}

proc check_legal_placement {} {
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }
    set unplaced 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    if {$unplaced} {
        fail "$unplaced instances are not placed"
    }
}

# pins over their slew limit, each with its slack
proc slew_violators {} {
    with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
    set violators {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+(\S+)\s+\(VIOLATED\)} $line -> pin slack]} {
            lappend violators $pin $slack
        }
    }
    return $violators
}

# the nets of pins or ports given by name
proc nets_of {names} {
    set nets {}
    foreach name $names {
        set object [get_pins -quiet $name]
        if {$object eq ""} {
            set object [get_ports $name]
        }
        dict set nets [get_full_name [get_nets -of_objects $object]] 1
    }
    return [dict keys $nets]
}

# reports
proc report_stage {name {paths 5}} {
    global results_dir
    set text ""
    foreach command [list \
        {report_design_area} \
        {report_worst_slack -max -digits 1} \
        {report_tns -digits 1} \
        [list report_checks -path_delay max -group_path_count $paths -fields {slew capacitance fanout} -digits 1] \
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}] {
        with_output_to_variable part $command
        append text $part \n
    }
    set file [open $results_dir/$name.rpt w]
    puts -nonewline $file $text
    close $file
    puts [join [lrange [split $text \n] 0 2] \n]
}

# slack at each corner, with the clocks' latency and skew
proc report_corners {name corners} {
    global results_dir
    set text ""
    foreach corner $corners {
        foreach delay {max min} {
            with_output_to_variable part [list report_checks -path_delay $delay -scenes $corner -group_path_count 3 \
                -format end -digits 1]
            append text "$corner $delay" \n $part \n
        }
    }
    foreach command {
        {report_tns -max -digits 1} {report_tns -min -digits 1}
        {report_clock_latency -digits 1} {report_clock_skew -digits 1} {report_clock_skew -hold -digits 1}} {
        with_output_to_variable part $command
        append text $part \n
    }
    set file [open $results_dir/${name}_corners.rpt w]
    puts -nonewline $file $text
    close $file
    puts $text
}
