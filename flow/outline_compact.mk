# Compact outline

# Core
# Cells as the first placement holds them and macros fill 65% of the core at 1.2:1;
# the specification's section Compact outline gives the derivation.
export CORE_WIDTH_UM  ?= 156.87
export CORE_HEIGHT_UM ?= 130.68
export UTILISATION_RULE = 65 70

# Macros
# Descriptor banks on the north edge over link banks, all facing two full-height courts,
# the context tables round the enqueue column.
export MACRO_ARRANGEMENT = courts

# Pass-through channel
# It lies on the west edge, the pins' 18.8 um span plus 1.2 um.
export PASS_CHANNEL_UM = 0 20

# Ingress
# The ingress takes the channel between the two stages, and its pins that stretch of the
# west edge.
export INGRESS_SPAN_UM = auto
export INGRESS_REGION_FILL = 0.50

# Egress pins
# The east edge is lined with macros, so the pins stand on M6 in front of the lowest of them
# and are routed over it into court B.
export EGRESS_PIN_LAYERS = M6

# Spare cells
export SPARE_PITCH_UM = 18
