# Released outline

# Core
# Cells as the first placement holds them and macros fill 53% of the core at 1.2:1;
# runs/synthesis.rst gives the derivation.
export CORE_WIDTH_UM  ?= 173.8
export CORE_HEIGHT_UM ?= 144.8
export UTILISATION_RULE = 50 56

# Macros
# Descriptor banks on the north edge, link banks and dequeue contexts along the south edge
# round a middle channel, enqueue contexts in the enqueue column.
export MACRO_ARRANGEMENT = rows

# Pass-through channel
# It is narrowed to the pins' 19 um span plus 3 um, to give the enqueue column room.
export PASS_CHANNEL_UM = 14 36

# Ingress
# The ingress stays west of the channel without a region, its pins spread over the edge.
export INGRESS_SPAN_UM =
export INGRESS_REGION_FILL = 0

# Egress pins
export EGRESS_PIN_LAYERS = M4 M6

# Spare cells
export SPARE_PITCH_UM = 24
