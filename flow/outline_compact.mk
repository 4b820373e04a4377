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
# The ingress takes the channel between the two stages in a region of its own, and its pins
# that stretch of the west edge.
export INGRESS_SPAN_UM = auto
export INGRESS_REGION_FILL = 0.50

# Enqueue column
# The column has no region. Its region would cover the whole west of the core beside the
# channel's, and the placer keeps every cell that belongs to no region out of them, so the
# repair buffers, the macros' test logic and the glue of the west went to court A and over
# 1,300 nets crossed descriptor bank 0 on M6. Without it about 500 nets cross.
export ENQUEUE_COLUMN_CELLS =

# Port buffers moved to their pins after global placement, beside the pass-through's
# Global placement keeps the initiator port buffers out of the regions that fill the west
# of the core and piles them in court A.
export PORT_BUFFERS_AT_PINS = init*

# South pins
# Control, scan and clock pins share the free stretches of the south edge outside the
# pass-through channel and the enqueue column, each group taking twice the span it needs,
# so that the AHB slave, registers and TAP are placed by their pins outside every region.
export SOUTH_PIN_RULE = shared

# Egress pins
# The east edge is lined with macros, so the pins stand on M6 in front of the lowest of them
# and are routed over it into court B.
export EGRESS_PIN_LAYERS = M6

# Spare cells
export SPARE_PITCH_UM = 18

# Global route
# M6 is the only horizontal layer over the macros, and every wire between the enqueue column
# and the courts crosses descriptor bank 0 on it, so M6 and M7 are held back by 5%.
export UPPER_LAYER_ADJUSTMENT = 0.05
# M5 is held back by 15% instead of the platform's quarter. Global route put twice as much
# wire on M3 as on M5, and after the repairs 1 or 2 tracks overflowed on M3's side in the
# ingress stretch of the pass-through channel and at the entrance of court B.
export M5_ADJUSTMENT = 0.15

# Power grid
# The bump straps on M9 are as wide as their 1 um spacing rule allows. Each VSS bump of the
# compact outline feeds about a third more current than the released ones, and with 1.6 um
# straps the drop reached 2.42% in the south-west corner, 55 um from the nearest VSS bump.
# M8 keeps 1.6 um straps: wider ones changed the placement.
export BUMP_STRAP_WIDTH_UM = 2.0
