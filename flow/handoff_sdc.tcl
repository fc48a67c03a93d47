source $::env(FLOW_DIR)/common.tcl

read_libraries $::env(BLOCK_LEFS) $::env(BLOCK_LIBS)
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# The constraints are read in one mode, against the routed clock trees at SS, and written out resolved: each port
# budget names the register that the mean clock arrival chose, so the file needs neither the mode variable nor
# the arrival helper. No corner is named, so the SRAM keeps both of its derates (1.5 late, 0.7 early).
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
read_constraints $::env(SDC)
check_constraints

# The written file is read back in a session of its own, which must print the same slack as the source did.
puts [format "slack %s: setup %.2f ps, hold %.2f ps, setup total %.2f ps, hold total %.2f ps" $::env(MODE) \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max] [sta::total_negative_slack -min]]
# The mean arrival of gclk at the top's own registers, from which the port budgets count, goes into the log for
# the integration notes.
if {[info commands mean_clock_arrival] ne ""} {
    puts [format "mean arrival gclk: %.1f ps" [mean_clock_arrival gclk]]
}
if {[info exists ::env(SDC_OUT)]} {
    write_sdc $::env(SDC_OUT)
}
