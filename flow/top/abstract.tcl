source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries $::env(TILE_LEF) $::env(TILE_LIB)
read_db $::env(FINAL_DB)

# The block uses every layer from M1 to M9 (the top routes up to M7 and its grid takes M8 and M9), so the
# abstract closes them all over the die and leaves the pins and the M9 supply straps open.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
