# faulty grid stage
# global_connect leaves a VDD pin on a signal net alone, so only the supply check finds it.
source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(SOURCE_DB)

set block [ord::get_db_block]
set vdd [$block findNet VDD]
switch $::env(FAULT) {
    pin {
        set stray [odb::dbNet_create $block stray_supply]
        foreach inst [$block getInsts] {
            set pin [$inst findITerm VDD]
            if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
                $pin disconnect
                $pin connect $stray
                puts "fault: [$inst getName]/VDD moved to [$stray getName]"
                break
            }
        }
    }
    vias {
        set limit [expr {20 * [$block getDbUnitsPerMicron]}]
        set removed 0
        foreach wire [$vdd getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] && [$box yMin] < $limit} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
        puts "fault: $removed VDD vias removed"
    }
}
write_db $results_dir/2_grid.odb
