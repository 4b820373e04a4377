# Global route preparation

# Ease M6 and M7
# M6 is the only horizontal layer over the SRAMs. M6 and M7 reach no cell pin, so they keep
# less than the quarter that the platform holds back on every layer for pin access.
set_global_routing_layer_adjustment M6-M7 $::env(UPPER_LAYER_ADJUSTMENT)
puts "grt_prepare: M6 and M7 held back by $::env(UPPER_LAYER_ADJUSTMENT)"
