source [file join [file dirname [info script]] verdict.tcl]

set corner $::env(CORNER)
set report_file $::env(REPORT)
set tile_count $::env(TILE_COUNT)
set faults {}
set lines {}

proc note {text} {
    lappend ::lines $text
    puts $text
}

proc fault {text} {
    lappend ::faults $text
    note "FAIL item: $text"
}

proc finish {summary} {
    report_verdict "walker loop $::corner" $::faults $summary
}

note "walker loop setup slack per tile instance at $corner, flat timing of mtb with every mtb_tile instance linked"
note "to the tile's routed netlist and parasitics, mode func; written by scripts/loop_report.tcl from:"
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
    note "  $name $::env($name)"
}
foreach name {LIB_FILES SRAM_LIB TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
    foreach path $::env($name) {
        if {![file isfile $path]} {
            fault "missing $name $path"
        }
    }
}
if {[llength $faults]} {
    finish ""
}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# design
foreach lib [concat $::env(LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mtb

# tile instances
# The report covers exactly the instances g_tile[0] to g_tile[TILE_COUNT - 1], so a missing or extra tile fails.
set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne "mtb_tile"} continue
    if {![regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile$} [get_full_name $cell] -> index]} {
        fault "tile instance [get_full_name $cell] is not named g_tile\[N\].u_tile"
        continue
    }
    dict set tiles $index $cell
}
set indices [lsort -integer [dict keys $tiles]]
set expected {}
for {set i 0} {$i < $tile_count} {incr i} {
    lappend expected $i
}
if {$indices ne $expected} {
    fault "tile instances [join $indices {, }] where $tile_count were expected"
}

# parasitics
read_spef $::env(TOP_SPEF)
dict for {index tile} $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
read_sdc $::env(SDC)

# walker loop of each instance, from its walker's registers to its walker's registers
set registers {}
foreach cell [all_registers -cells] {
    if {[regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile/u_walker\.} [get_full_name $cell] -> index]} {
        dict lappend registers $index $cell
    }
}
note ""
note [format "%-4s %-16s %9s %9s %9s  %s" tile instance "slack ps" "arrival" "required" "startpoint -> endpoint"]
set worst ""
set worst_tile ""
foreach index $indices {
    set name [get_full_name [dict get $tiles $index]]
    if {![dict exists $registers $index]} {
        fault "no walker registers in $name"
        continue
    }
    set cells [dict get $registers $index]
    set paths [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        fault "no timed walker loop path in $name"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set arrival [get_property $path arrival]
    set required [get_property $path required]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fault "walker loop of $name has no finite slack ($slack)"
        continue
    }
    note [format "%-4d %-16s %9.1f %9.1f %9.1f  %s -> %s" $index $name $slack $arrival $required \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_tile $index
    }
    if {$slack <= 0} {
        fault [format "walker loop of %s has slack %.1f ps" $name $slack]
    }
}
if {$worst eq ""} {
    fault "no walker loop was timed"
    finish ""
}
note ""
finish [format "worst %.1f ps in tile %d, %d instances positive" $worst $worst_tile [llength $indices]]
