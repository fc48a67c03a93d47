source [file join [file dirname [info script]] verdict.tcl]

set corner $::env(CORNER)
set report_file $::env(REPORT)
set insertion_max 595.0
set skew_max 100.0
set faults {}
set lines {}
set summary ""

proc note {text} {
    lappend ::lines $text
    puts $text
}

proc fault {text} {
    lappend ::faults $text
    note "FAIL item: $text"
}

proc finish {} {
    report_verdict "flat timing $::corner" $::faults $::summary
}

foreach name {LIB_FILES SRAM_LIB TOP_NETLIST TILE_NETLIST SDC} {
    foreach path $::env($name) {
        if {![file isfile $path]} {
            fault "missing $name $path"
        }
    }
}
if {[llength $faults]} {
    finish
}

# design
# The top's netlist holds each tile as an instance of mtb_tile, whose netlist comes from the tile's own layout.
foreach lib [concat $::env(LIB_FILES) $::env(SRAM_LIB)] {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mtb

set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "mtb_tile"} {
        lappend tiles $cell
    }
}
note "flat timing at $corner: [llength $tiles] instances of mtb_tile"
if {![llength $tiles]} {
    fault "no tile instance in the top"
    finish
}

# parasitics
# Each tile instance takes the tile's own SPEF under its name. A missing file fails the run, and timing goes on
# without it so that the rest can still be read.
foreach {name file} [list top $::env(TOP_SPEF) tile $::env(TILE_SPEF)] {
    if {$file eq "" || ![file isfile $file]} {
        fault "missing $name parasitics '$file'"
    }
}
if {[file isfile $::env(TOP_SPEF)]} {
    read_spef $::env(TOP_SPEF)
}
if {[file isfile $::env(TILE_SPEF)]} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
}

# constraints
# The top's SDC in functional mode, with the clocks propagated through both levels' trees.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
read_sdc $::env(SDC)

# tile crossings
# Inside each tile the shadow registers (gclk) load the committed registers (rclk) only on cfg_apply, and the
# tile's own constraints bound these paths to one gclk period without a hold check. The top's constraints time
# the tile as a block and cannot name its registers, so the same bound is set here in every instance.
set committed [get_cells -hierarchical *u_ring_node.committed*]
set shadows [get_pins -hierarchical *u_ring_node.shadow*/D]
note "tile crossings: [llength $committed] committed registers to [llength $shadows] shadow inputs"
if {![llength $committed] || ![llength $shadows]} {
    fault "the tile's committed or shadow registers match nothing"
} else {
    set_max_delay -ignore_clock_latency [get_property [get_clocks gclk] period] -from $committed -to $shadows
    set_false_path -hold -from $committed -to $shadows
}

# worst slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
note [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup < 0} {
    fault [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
    fault [format "hold slack %.1f ps" $hold]
}
foreach delay {max min} {
    with_output_to_variable text [list report_checks -path_delay $delay -format end -group_path_count 3 -digits 1]
    note [string trim $text]
}

# walker loop of each tile instance, from its walker's registers to its walker's registers
set registers {}
foreach cell [all_registers -cells] {
    if {[regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile/u_walker\.} [get_full_name $cell] -> index]} {
        dict lappend registers $index $cell
    }
}
set walker_worst ""
foreach tile $tiles {
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [get_full_name $tile] -> index] || ![dict exists $registers $index]} {
        fault "no walker registers in [get_full_name $tile]"
        continue
    }
    set cells [dict get $registers $index]
    set paths [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        fault "no timed walker loop path in tile $index"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    note [format "walker loop tile %2d: %3d registers, slack %6.1f ps, %s to %s" $index [llength $cells] $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$walker_worst eq "" || $slack < $walker_worst} {
        set walker_worst $slack
    }
    if {$slack < 0} {
        fault [format "walker loop of tile %d has slack %.1f ps" $index $slack]
    }
}
if {$walker_worst eq ""} {
    set walker_worst 0
}

# insertion and skew of gclk over the flops of both levels
# Insertion is the latest arrival of the rising edge at a flop's clock pin and skew the spread of those arrivals,
# at the corner's own delays. The timer's report gives the earliest early and the latest late arrival, which the
# OCV derates widen by some 10% of the insertion, and it counts the SRAMs' clock pins, so it is printed beside.
# OCV already counts in every slack above, and the SRAMs sit outside the tree's balance, so neither enters the
# figures that are judged.
with_output_to_variable derated [list report_clock_latency -clock gclk -digits 1]
note [string trim $derated]
unset_timing_derate
set file [open $::env(SRAM_LIB)]
set macro_masters [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)} [read $file]]
close $file
set macro_masters [lmap {match name} $macro_masters { set name }]
set flops {}
set macros {}
foreach pin [all_registers -rise_clock gclk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        lappend macros $arrival
    } else {
        lappend flops [list $arrival [get_full_name $pin]]
    }
}
set insertion 0
set skew 0
if {![llength $flops]} {
    fault "no gclk flop clock pin has an arrival"
} else {
    set flops [lsort -real -index 0 $flops]
    lassign [lindex $flops 0] earliest first
    lassign [lindex $flops end] insertion last
    set skew [expr {$insertion - $earliest}]
    note [format "gclk at %d flops without OCV derates: insertion %.1f ps, earliest %.1f ps, skew %.1f ps" \
        [llength $flops] $insertion $earliest $skew]
    note "earliest at $first, latest at $last"
    if {[llength $macros]} {
        set macros [lsort -real $macros]
        note [format "gclk at %d macro clock pins: %.1f to %.1f ps" [llength $macros] [lindex $macros 0] \
            [lindex $macros end]]
    }
    if {$insertion > $insertion_max} {
        fault [format "gclk insertion %.1f ps over %.0f" $insertion $insertion_max]
    }
    if {$skew > $skew_max} {
        fault [format "gclk skew %.1f ps over %.0f" $skew $skew_max]
    }
}

set summary [format "walker loop worst %.1f ps over %d tiles, setup %.1f ps, hold %.1f ps" $walker_worst \
    [llength $tiles] $setup $hold]
append summary [format ", gclk insertion %.1f ps, skew %.1f ps" $insertion $skew]
finish
