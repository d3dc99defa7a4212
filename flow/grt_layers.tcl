# global routing gets its own layer adjustments, so that trying them reruns
# global routing alone and leaves the placer's congestion estimate as it was
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_METAL5)
set_global_routing_layer_adjustment TopMetal1 $::env(GRT_ADJUST_TOPMETAL1)

