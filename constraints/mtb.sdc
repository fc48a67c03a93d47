# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "mtb.sdc: unknown mode $mode"
}

# corner
set role ""
foreach name {SIGNOFF_ROLE SIGNOFF_CORNER} {
    if {[info exists ::$name]} {
        set role [set ::$name]
        break
    } elseif {[info exists ::env($name)]} {
        set role $::env($name)
        break
    }
}
switch -glob -- [string toupper $role] {
    SLOW - SS* - WC* { set role slow }
    FAST - FF* - BC* { set role fast }
    TYPICAL - TT* - TC* { set role typical }
    default { set role "" }
}

# clocks
set gclk_period [expr {$mode eq "shift" ? 10000 : 889}]
set rclk_period 10000
create_clock -name gclk -period $gclk_period [get_ports gclk]
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup 27 [get_clocks {gclk rclk}]
set_clock_uncertainty -hold 8 [get_clocks {gclk rclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its arcs are scaled by the kit's own cell ratios between corners. The
# ratios were read from the RVT Liberty (INVx1, BUFx4, NAND2x1, XOR2x1, DFFHQNx1) as the mean of rise and fall
# delay at the middle of each table: SS over TT came to 1.35 to 1.48 and FF over TT to 0.71 to 0.77, the flop
# at both ends. The far end of each range is taken, and the other side keeps the typical view with a 10% margin.
# Without a named corner, as in a session with several, both bounds apply together.
set sram [get_lib_cells */fakeregfile_128x64]
switch -- $role {
    slow {
        set_timing_derate -cell_delay -late 1.5 $sram
        set_timing_derate -cell_delay -early 0.9 $sram
    }
    fast {
        set_timing_derate -cell_delay -late 1.1 $sram
        set_timing_derate -cell_delay -early 0.7 $sram
    }
    typical {
        set_timing_derate -cell_delay -late 1.1 $sram
        set_timing_derate -cell_delay -early 0.9 $sram
    }
    default {
        set_timing_derate -cell_delay -late 1.5 $sram
        set_timing_derate -cell_delay -early 0.7 $sram
    }
}

# test controls
# scan_en and test_mode hold still in each mode, at 0 in functional operation and at 1 while the chains shift.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads
# A timing view is written without the drivers, since the timing model would count them into every arc. The
# script that writes it sets no_port_drivers before it reads this file.
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set gclk_edge [at_mean_arrival gclk]
set rclk_edge [at_mean_arrival rclk]

set triangle_inputs [get_ports {tri0_valid tri0_data[*] tri1_valid tri1_data[*]}]
set credit_inputs [get_ports {ovs_credit stamp0_credit stamp1_credit stamp2_credit stamp3_credit}]
set bus_inputs [get_ports {tex_in_valid tex_in_tag[*] tex_in_data[*]}]
set test_controls [get_ports {scan_en test_mode}]
set handshake_outputs [get_ports {tri0_ready tri1_ready ovs_valid ovs_data[*] stamp*_valid stamp*_data[*]}]
set bus_outputs [get_ports {tex_out_valid tex_out_tag[*] tex_out_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_ready}]

# Each tile stitches its chains 29 to 31 from its rclk flops, and the top stitches its last chain from its own,
# a numbering that both layouts fix. The top's 66 chains follow the tiles' on the scan ports. Each chain's ports
# are timed on the clock of its flops, with the budgets of the other test ports.
set tile_chains 32
set tile_rclk_chains {29 30 31}
set top_chains 66
set scan_ports [llength [get_ports {scan_in[*]}]]
set top_first_chain [expr {$scan_ports - $top_chains}]
set top_rclk_chains [list [expr {$scan_ports - 1}]]
set scan_inputs {gclk {} rclk {}}
set scan_outputs {gclk {} rclk {}}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    regexp {^scan_(in|out)\[([0-9]+)\]$} [get_full_name $port] -> direction chain
    if {$chain >= $top_first_chain} {
        set clock [expr {$chain in $top_rclk_chains ? "rclk" : "gclk"}]
    } else {
        set clock [expr {$chain % $tile_chains in $tile_rclk_chains ? "rclk" : "gclk"}]
    }
    if {$direction eq "in"} {
        dict lappend scan_inputs $clock $port
    } else {
        dict lappend scan_outputs $clock $port
    }
}
set test_inputs [concat $test_controls [dict get $scan_inputs gclk]]
set test_outputs [dict get $scan_outputs gclk]
set rclk_test_inputs [dict get $scan_inputs rclk]
set rclk_test_outputs [dict get $scan_outputs rclk]

if {$mode eq "shift"} {
    set shift_budget [expr {round(0.25 * $gclk_period)}]
    set_input_delay {*}$gclk_edge -max $shift_budget [concat $triangle_inputs $credit_inputs $bus_inputs $test_inputs]
    set_output_delay {*}$gclk_edge -max $shift_budget [concat $handshake_outputs $bus_outputs $test_outputs]
    set_input_delay {*}$rclk_edge -max [expr {round(0.25 * $rclk_period)}] $rclk_test_inputs
    set_output_delay {*}$rclk_edge -max [expr {round(0.25 * $rclk_period)}] $rclk_test_outputs
} else {
    set_input_delay {*}$gclk_edge -max 355 [concat $triangle_inputs $test_inputs]
    set_input_delay {*}$gclk_edge -max 445 $credit_inputs
    set_input_delay {*}$gclk_edge -max 400 $bus_inputs
    set_output_delay {*}$gclk_edge -max 445 [concat $handshake_outputs $test_outputs]
    set_output_delay {*}$gclk_edge -max 400 $bus_outputs
    set_input_delay {*}$rclk_edge -max 355 $rclk_test_inputs
    set_output_delay {*}$rclk_edge -max 445 $rclk_test_outputs
}
set_input_delay {*}$gclk_edge -min 0 [concat $triangle_inputs $credit_inputs $bus_inputs $test_inputs]
set_output_delay {*}$gclk_edge -min 0 [concat $handshake_outputs $bus_outputs $test_outputs]
set_input_delay {*}$rclk_edge -min 0 $rclk_test_inputs
set_output_delay {*}$rclk_edge -min 0 $rclk_test_outputs

# The ring ports keep half the rclk period in both modes, as the specification's limits give for them.
set ring_budget [expr {round(0.5 * $rclk_period)}]
set_input_delay {*}$rclk_edge -max $ring_budget $ring_inputs
set_input_delay {*}$rclk_edge -min 0 $ring_inputs
set_output_delay {*}$rclk_edge -max $ring_budget $ring_outputs
set_output_delay {*}$rclk_edge -min 0 $ring_outputs

# scan ports in functional operation
# With scan_en held at 0 every scan flop takes D, so nothing that enters on scan_in reaches a register, and
# scan_out carries no data that anything outside uses. These ports serve only while the chains shift, and the
# shift mode times them there, so the functional mode drops their setup check and keeps hold, as for any clocked
# port. The equivalence of the final netlist with the RTL, proved with scan_en at 0 and scan_in free, shows that
# no register depends on scan_in.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# asynchronous resets
# grst_n and rrst_n are asserted asynchronously and reach only the reset synchronizers, or every register while
# test_mode bypasses them. Bound them to one gclk period of the mode so that the release lands within a cycle
# everywhere, and drop the hold check, since the synchronizers take care of the release. Each reset also names its
# own domain's clock by an input delay of 0, because an input without one counts as unconstrained. The
# set_max_delay overrides the clocked check on every path from the port, so the bound stays one period.
set resets [get_ports {grst_n rrst_n}]
set_input_delay {*}$gclk_edge 0 [get_ports grst_n]
set_input_delay {*}$rclk_edge 0 [get_ports rrst_n]
set_max_delay -ignore_clock_latency $gclk_period -from $resets
set_false_path -hold -from $resets

# clock domain crossings
# Every synchronizer's first stage samples a signal of the other clock, here the apply request and its answer.
# Bound it to one gclk period so that the crossing adds no more than a cycle, and drop the hold check, which does
# not apply between asynchronous clocks. The reset synchronizers match too, but their first stage loads a constant.
set sync_inputs [get_pins -hierarchical *sync*stage1*/D]
set_max_delay -ignore_clock_latency $gclk_period -to $sync_inputs
set_false_path -hold -to $sync_inputs
