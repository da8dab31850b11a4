# capacity for global routing
# Metal2 carries the cells' pin access, so it is held back most; on large
# IHP blocks that took detailed routing through in half the time of a flat
# 0.2. The macro placement sizes its strips with the same figures.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
dict for {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
