source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $::env(SOURCE_DB)

# physical-only cells have no function and no Liberty view
write_verilog -remove_cells {FILLER* TAPCELL* ENDCAP* DECAP*} $::env(NETLIST_OUT)
