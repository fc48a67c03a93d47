# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "mtb_tile.sdc: unknown mode $mode"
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
# The top registers every signal at both ends of the tile boundary, so each side of a boundary path gets 45% of
# the period for its own logic and wire, and the last 10% covers uncertainty and skew between the levels. The
# tile's ports therefore carry 45% of their clock's period as input and output delay (400 ps at 889 ps).
source /opt/signoff/sdc.tcl
set gclk_edge [at_mean_arrival gclk]
set rclk_edge [at_mean_arrival rclk]
set gclk_budget [expr {round(0.45 * $gclk_period)}]
set rclk_budget [expr {round(0.45 * $rclk_period)}]

# The layout stitches scan chains 29 to 31 from the rclk flops and the others from the gclk flops, a numbering
# that the tile's flow settings fix and its placement holds these constraints to, so each chain's ports are
# timed on the clock of its flops.
set rclk_chains {29 30 31}
set scan_inputs {gclk {} rclk {}}
set scan_outputs {gclk {} rclk {}}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    regexp {^scan_(in|out)\[([0-9]+)\]$} [get_full_name $port] -> direction chain
    set clock [expr {$chain in $rclk_chains ? "rclk" : "gclk"}]
    if {$direction eq "in"} {
        dict lappend scan_inputs $clock $port
    } else {
        dict lappend scan_outputs $clock $port
    }
}

set gclk_inputs [concat [get_ports {tin_valid tin_data[*] tout_credit cfg_apply grst_n scan_en test_mode}] \
    [dict get $scan_inputs gclk]]
set gclk_outputs [concat [get_ports {tin_credit tout_valid tout_kind tout_last tout_data[*] cfg_idle}] \
    [dict get $scan_outputs gclk]]
set_input_delay {*}$gclk_edge -max $gclk_budget $gclk_inputs
set_input_delay {*}$gclk_edge -min 0 $gclk_inputs
set_output_delay {*}$gclk_edge -max $gclk_budget $gclk_outputs
set_output_delay {*}$gclk_edge -min 0 $gclk_outputs

set rclk_inputs [concat [get_ports {rrst_n ring_in_valid ring_in_data[*]}] [dict get $scan_inputs rclk]]
set rclk_outputs [concat [get_ports {ring_out_valid ring_out_data[*]}] [dict get $scan_outputs rclk]]
set_input_delay {*}$rclk_edge -max $rclk_budget $rclk_inputs
set_input_delay {*}$rclk_edge -min 0 $rclk_inputs
set_output_delay {*}$rclk_edge -max $rclk_budget $rclk_outputs
set_output_delay {*}$rclk_edge -min 0 $rclk_outputs

# clock domain crossings
# The shadow registers (gclk) load the committed registers (rclk) only on cfg_apply, and no commit can change the
# committed copy while an apply may pulse, so the data is held for many cycles. Bound the wire to one gclk period
# so that it stays short, and drop the hold check, which the held data makes meaningless.
set committed [get_cells -hierarchical *ring_node.committed*]
set shadows [get_pins -hierarchical *ring_node.shadow*/D]
set_max_delay -ignore_clock_latency $gclk_period -from $committed -to $shadows
set_false_path -hold -from $committed -to $shadows

# Every synchronizer's first stage samples a signal of the other clock, here the Gray-coded drop count into rclk.
# Bound it to one gclk period so that all bits of a Gray word arrive within one of their own cycles, and drop the
# hold check, which does not apply between asynchronous clocks.
set sync_inputs [get_pins -hierarchical *sync*stage1*/D]
set_max_delay -ignore_clock_latency $gclk_period -to $sync_inputs
set_false_path -hold -to $sync_inputs
