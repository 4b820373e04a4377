# Global route preparation

# Ease M6 and M7
# M6 is the only horizontal layer over the SRAMs. M6 and M7 reach no cell pin, so they keep
# less than the quarter that the platform holds back on every layer for pin access.
set_global_routing_layer_adjustment M6-M7 $::env(UPPER_LAYER_ADJUSTMENT)
puts "grt_prepare: M6 and M7 held back by $::env(UPPER_LAYER_ADJUSTMENT)"

# Ease M5 where the outline asks for it
# M5 reaches no cell pin either, and in the compact outline global route gives M3 twice its
# demand, so the pass-through channel and the courts' entrances ran short of vertical tracks.
if {$::env(M5_ADJUSTMENT) ne ""} {
  set_global_routing_layer_adjustment M5 $::env(M5_ADJUSTMENT)
  puts "grt_prepare: M5 held back by $::env(M5_ADJUSTMENT)"
}
