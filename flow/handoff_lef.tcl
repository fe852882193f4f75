source $::env(FLOW_DIR)/common.tcl
load_checkpoint final

# Every layer is blocked over the whole die, M8 and M9 included, so the top reaches the block only at its pins
# and routes nothing across it.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
