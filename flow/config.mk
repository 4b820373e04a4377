# Limmat-DCS layout settings

export DESIGN_NAME     = limmat_dcs
export DESIGN_NICKNAME = limmat_dcs
export PLATFORM        = asap7

# Cells and corners
# Setup is judged at the slow corner and hold at both. The macros have a typical view only,
# which both corners take.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SKIP_REPORT_METRICS = 1

# Macros
MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Outline
# The outline and what follows from it (macro arrangement, channel, regions, pin spans,
# spare pitch) are set per outline, in outline_full.mk or outline_compact.mk.
export OUTLINE ?= full
include $(dir $(DESIGN_CONFIG))outline_$(OUTLINE).mk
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

# Regions
export PRE_TAPCELL_TCL      = $(DESIGN_DIR)/regions.tcl
export REGION_FILL_MAX      = 0.65
# Regions are sized below the limit: the stages because 576 wires cross each of
# them, the column because placement adds repair buffers to it.
export PASS_REGION_FILL     = 0.30
export COLUMN_REGION_FILL   = 0.60

# Power grid
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export BUMP_PITCH_UM = 50
export BUMP_PAD_UM   = 16

# Spare cells
# Groups on a staggered grid over the standard-cell area; the kit has no mux, so the AO22
# and the inverter of a group make one.
export POST_PDN_TCL = $(DESIGN_DIR)/spares.tcl
export SPARE_MACRO_CLEARANCE_UM = 2
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export SPARE_CELLS = inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R and2 AND2x2_ASAP7_75t_R \
	nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R nand3 NAND3x1_ASAP7_75t_R nor3 NOR3x1_ASAP7_75t_R \
	aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_R

# Drop at the workload, 3% at 1.25 times it
export IR_DROP_LIMIT_PCT = 2.4

# Placement
# Port buffers are named here, because the smallest usable buffer is now an HB delay cell.
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx2_ASAP7_75t_R
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export PRE_RESIZE_TCL         = $(DESIGN_DIR)/port_cells.tcl
export PRE_DETAIL_PLACE_TCL   = $(DESIGN_DIR)/region_release.tcl
export POST_DETAIL_PLACE_TCL  = $(DESIGN_DIR)/place_repair.tcl

# Scan stitch
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export SCAN_CHAINS           = 16
export SCAN_BALANCE_MAX      = 10
export SCAN_PORT_MACRO_GAP_UM = 2
export SCAN_REGION_CHAINS    = 4
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_R
# The stitch after global placement writes its order here; the chains are stitched again
# after the clock tree, and that final order goes to SCAN_CHAIN_FILE.
export SCAN_PLACED_CHAIN_FILE = $(WORK_HOME)/scan_chains_placed.txt

# Clock tree
# The tree is built from LVT buffers, whose shorter insertion leaves less for the 5% derate
# to spread. The skew bound keeps the port registers near the mean arrival that the port
# budgets count from.
export PRE_CTS_TCL  = $(DESIGN_DIR)/cts_prepare.tcl
export CTS_ARGS     = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 30 \
	-sink_clustering_enable -repair_clock_nets
export MACRO_CLOCK_BUFFER        = BUFx8_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_GAP_UM = 2.5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts_repair.tcl

# Repair margins
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 15

# Global route
# The router accepts overflow on edges that still have free tracks, so the make target
# stops on any overflow instead. Up to 100 rounds against it are allowed, for 30 stock.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL   = $(DESIGN_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/grt_report.tcl

# Detailed route
# ASAP7's technology LEF states no antenna rules, so the check after routing is counted only.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/route_report.tcl

# Final report
export PRE_FINAL_REPORT_TCL  = $(DESIGN_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_figures.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

