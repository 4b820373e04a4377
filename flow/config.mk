# Limmat-DCS layout settings

export DESIGN_NAME     = limmat_dcs
export DESIGN_NICKNAME = limmat_dcs
export PLATFORM        = asap7

# Cells and corner
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# Macros
MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Outline
# Cells as the first placement holds them and macros fill 53% of the core at 1.2:1;
# runs/synthesis.rst gives the derivation.
export CORE_WIDTH_UM  ?= 173.8
export CORE_HEIGHT_UM ?= 144.8
export CORE_MARGIN_UM  = 2.16
export PRE_FLOORPLAN_TCL  = $(DESIGN_DIR)/floorplan.tcl

# Scan swap
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# Macros
export MACRO_PLACEMENT_TCL  = $(DESIGN_DIR)/macro_place.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export MACRO_CHANNEL_MIN_UM = 18

# Pins
# Pins go into the gaps that the macros leave, so they are placed after them.
# The flow's own pin placer then finds every pin fixed and moves none.
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/io_place.tcl

# Pass-through channel
# It is narrowed to the pins' 19 um span plus 3 um, to give the enqueue column room.
export PASS_CHANNEL_UM      = 14 36

# Regions
export PRE_TAPCELL_TCL      = $(DESIGN_DIR)/regions.tcl
export REGION_FILL_MAX      = 0.65
# Regions are sized below the limit: the stages because 576 wires cross each of
# them, the column because placement adds repair buffers to it.
export PASS_REGION_FILL     = 0.30
export COLUMN_REGION_FILL   = 0.60
export ENQUEUE_COLUMN_CELLS = u_enqueue.* u_alloc.* u_scheduler.*

# Power grid
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export BUMP_PITCH_UM = 50
export BUMP_PAD_UM   = 16

# Drop at the workload, 3% at 1.25 times it
export IR_DROP_LIMIT_PCT = 2.4

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_DETAIL_PLACE_TCL  = $(DESIGN_DIR)/place_repair.tcl

# Scan stitch
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export SCAN_CHAINS           = 16
export SCAN_BALANCE_MAX      = 10

# Final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/layer_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
