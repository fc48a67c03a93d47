# The verdict counts every fault in ::faults and lists those given. The report takes the lines in ::lines and the
# verdict, and the exit status is 1 on a fault.
proc report_verdict {name listed passed} {
    if {[llength $::faults]} {
        set verdict "FAIL $name: [llength $::faults] failed ([join $listed {; }])"
    } else {
        set verdict "PASS $name: $passed"
    }
    file mkdir [file dirname $::report_file]
    set file [open $::report_file w]
    puts $file [join $::lines \n]
    puts $file $verdict
    close $file
    puts $verdict
    exit [expr {[llength $::faults] > 0}]
}
