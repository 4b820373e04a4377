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

# Enqueue column
# The enqueue pipeline, allocator and scheduler keep to a region between the channel and the
# descriptor banks.
export ENQUEUE_COLUMN_CELLS = u_enqueue.* u_alloc.* u_scheduler.*

# Port buffers moved to their pins after global placement, beside the pass-through's
export PORT_BUFFERS_AT_PINS =

# South pins
# Each group of control, scan and clock pins takes a whole free stretch of the south edge.
export SOUTH_PIN_RULE = whole

# Egress pins
export EGRESS_PIN_LAYERS = M4 M6

# Spare cells
export SPARE_PITCH_UM = 24

# Global route
# M6 and M7 are held back less than the lower layers.
export UPPER_LAYER_ADJUSTMENT = 0.15
# M5 keeps the platform's quarter.
export M5_ADJUSTMENT =

# Power grid
# The bump straps on M9.
export BUMP_STRAP_WIDTH_UM = 1.6
