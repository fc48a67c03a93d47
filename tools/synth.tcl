# gatesyn tools/synth.tcl, run from the project's root with the settings of tools.mk in the environment
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# DFFHQx4 and the falling-edge and latch cells have no scan twin, so the later swap to SDFH could not reach them.
# The scan flops themselves wait for that swap.
set_dont_use {DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Clock gates come only from mtb_clock_gate, which ties the test pin to scan_en. An inferred gate gets its test
# pin tied to 0 and would stop the clock during shift, so inference is off.
unset_dont_use {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}
set_clock_gating -off
set_thread_count $::env(THREADS)

# registers as written
# Registers must keep their names and polarity for the register-by-register checks against the RTL, also
# those that are constant or equal to another from reset on.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)

# constraints
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE slow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# synthesis
synthesize -stages $out/stages
write_netlist $out/synth.v

# reports
report_results > $out/results.txt
report_estimate -path_count 3 > $out/estimate.txt
report_checks -path_count 3 -group_path_count 3 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt

# cells by threshold voltage
# Cells end in _R, _L or _SL for RVT, LVT and SLVT. Macros and black boxes are counted apart.
array set count {RVT 0 LVT 0 SLVT 0 other 0 flops 0}
set no_scan_twin {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_SL { incr count(SLVT) }
        *_ASAP7_75t_L { incr count(LVT) }
        *_ASAP7_75t_R { incr count(RVT) }
        default { incr count(other) }
    }
    if {[string match DFF* $master]} {
        incr count(flops)
        if {![string match DFFHQNx* $master]} {
            lappend no_scan_twin "[get_full_name $cell] $master"
        }
    }
}
set cells [expr {$count(RVT) + $count(LVT) + $count(SLVT)}]
set slack [worst_slack -max]
set summary [open $out/summary.txt w]
puts $summary [format "%-8s %8s %8s %8s %8s %8s %8s %8s %10s" level cells rvt lvt slvt slvt_pct flops macros slack_ps]
puts $summary [format "%-8s %8d %8d %8d %8d %8.1f %8d %8d %10.1f" $top $cells $count(RVT) $count(LVT) $count(SLVT) \
    [expr {$cells ? 100.0 * $count(SLVT) / $cells : 0}] $count(flops) $count(other) $slack]
close $summary

set twins [open $out/no_scan_twin.txt w]
foreach line $no_scan_twin {
    puts $twins $line
}
close $twins
