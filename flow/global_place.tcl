source $::env(FLOW_DIR)/common.tcl
load_checkpoint 5_scan_swap
read_constraints $::env(SDC_FILE)

# LAYERS
# Signals route on M2 to M7. M8 and M9 carry only the supplies.
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)
check_macros
check_constrained 0

# GLOBAL PLACEMENT
pad_cones
# Routability-driven placement estimates congestion with the capacity that PLACE_ROUTING_ADJUSTMENT holds back,
# by layer, or with the placer's own where it is empty.
foreach {layer adjustment} $::env(PLACE_ROUTING_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

save_checkpoint 6_global_place
