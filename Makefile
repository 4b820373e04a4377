# Limmat-DCS build

SHELL := /bin/bash

DEST_SLOTS ?= 256
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES := $(sort $(wildcard rtl/*.v))
FLOW_SDC  ?= constraints/flow.sdc
SYNTH_SDC ?= $(FLOW_SDC)

# The layout is built from the base, the RTL of release 1.1 kept in base/rtl. Changes to rtl/
# reach the layout through the ECO stage, from a netlist of their own.
BASE_RTL_FILES := $(sort $(wildcard base/rtl/*.v))
SYNTH_DIR := build/flow/synth-$(DEST_SLOTS)
NETLIST   := $(SYNTH_DIR)/limmat_dcs.v
RTL_SYNTH_DIR := build/flow/synth-$(DEST_SLOTS)-rtl
RTL_NETLIST   := $(RTL_SYNTH_DIR)/limmat_dcs.v
LAYOUT    := build/flow/limmat_dcs$(if $(filter 256,$(DEST_SLOTS)),,-$(DEST_SLOTS))
RESULTS   := $(LAYOUT)/results/asap7/limmat_dcs/base
OBJECTS   := $(LAYOUT)/objects/asap7/limmat_dcs/base
LOGS      := $(LAYOUT)/logs/asap7/limmat_dcs/base
REPORTS   := $(LAYOUT)/reports/asap7/limmat_dcs/base

include tools/tools.mk

.PHONY: all synth synth-rtl check-base-rtl floorplan place cts grt route final handoff picture-routed flow-ci equivalence early picture model signoff signoff-base hold-classes port-skew \
	check-floorplan check-floorplan-bad timing congestion ir FORCE
all: place

# Own test-mode and target checks
include tests/checks.mk

# Timing ECO on the routed design, and the metal-only ECO
include eco/eco.mk

# The routed layout that is handed over: the base after the metal-only ECO
# Scripts that read the flow's results are pointed at it by RESULTS_DIR.
FINAL      := $(ECO_METAL_DIR)
FINAL_DONE := $(FINAL)/eco.done
FINAL_RUN  := RESULTS_DIR=$(abspath $(FINAL))

# Stamp a stage's inputs by content
# The stamp is rewritten only when the hash changes, so a new date alone redoes nothing.
# Settings given on make's command line count as inputs too.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Synthesis of the base
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(BASE_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl,slots $(DEST_SLOTS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(BASE_RTL_FILES)" || { echo "synth: no RTL in base/rtl/"; exit 1; }
	@echo "synth: base, DEST_SLOTS=$(DEST_SLOTS)"
	$(call synth_cmd,$(SYNTH_DIR),$(DEST_SLOTS),$(BASE_RTL_FILES))

synth: $(NETLIST)

# Synthesis of the RTL in rtl/
$(RTL_SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl,slots $(DEST_SLOTS))

$(RTL_NETLIST): $(RTL_SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	@echo "synth: rtl/, DEST_SLOTS=$(DEST_SLOTS)"
	$(call synth_cmd,$(RTL_SYNTH_DIR),$(DEST_SLOTS),$(RTL_FILES))

synth-rtl: $(RTL_NETLIST)

# The base's RTL against release 1.1 in the history
# A clone without that commit cannot run the check, which then fails.
BASE_COMMIT := 65aa621
check-base-rtl:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { echo "check-base-rtl: FAIL, commit $(BASE_COMMIT) is not in this clone"; exit 1; }
	@rm -rf build/base-rtl && mkdir -p build/base-rtl && git archive $(BASE_COMMIT) rtl | tar -x -C build/base-rtl
	@diff -r build/base-rtl/rtl base/rtl && echo "check-base-rtl: PASS, base/rtl equals rtl/ of $(BASE_COMMIT), $(words $(BASE_RTL_FILES)) files" \
	  || { echo "check-base-rtl: FAIL, base/rtl differs from rtl/ of $(BASE_COMMIT)"; exit 1; }

# Floorplan, macros, pins, regions, taps and grid
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SDC) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl \
	flow/clock_trace.tcl flow/macro_place.tcl flow/io_place.tcl flow/regions.tcl flow/pdn.tcl flow/spares.tcl \
	flow/export.tcl tools/tools.mk

$(LAYOUT)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(MAKEOVERRIDES))

$(LAYOUT)/floorplan.done: $(LAYOUT)/floorplan.sha $(NETLIST)
	@echo "floorplan: from $(NETLIST)"
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(NETLIST) $(LAYOUT)/1_synth.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) vars
	$(ORFS) do-1_synth do-floorplan
	$(call export_stage,2_floorplan)
	touch $@

floorplan: $(LAYOUT)/floorplan.done

# Global placement and scan stitch
$(LAYOUT)/global_place.sha: $(LAYOUT)/floorplan.sha FORCE
	$(call stamp,$(LAYOUT)/floorplan.sha flow/scan_stitch.tcl flow/scan_common.tcl flow/clock_trace.tcl flow/config.mk tools/tools.mk)

$(LAYOUT)/global_place.done: $(LAYOUT)/global_place.sha $(LAYOUT)/floorplan.done
	@echo "global placement"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call export_stage,3_3_place_gp)
	touch $@

# Repair and detailed placement
$(LAYOUT)/place.sha: $(LAYOUT)/global_place.sha FORCE
	$(call stamp,$(LAYOUT)/global_place.sha flow/port_cells.tcl flow/region_release.tcl flow/place_repair.tcl flow/config.mk tools/tools.mk)

$(LAYOUT)/place.done: $(LAYOUT)/place.sha $(LAYOUT)/global_place.done
	@echo "repair and detailed placement"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call export_stage,3_place)
	touch $@

place: $(LAYOUT)/place.done

# Clock tree and its repair
$(LAYOUT)/cts.sha: $(LAYOUT)/place.sha FORCE
	$(call stamp,$(LAYOUT)/place.sha flow/cts_prepare.tcl flow/cts_repair.tcl flow/scan_reorder.tcl flow/scan_order.py flow/scan_common.tcl flow/slack.tcl flow/config.mk tools/tools.mk)

$(LAYOUT)/cts.done: $(LAYOUT)/cts.sha $(LAYOUT)/place.done
	@echo "clock tree"
	$(ORFS) do-4_1_cts do-4_cts
	$(call export_stage,4_cts)
	touch $@

cts: $(LAYOUT)/cts.done

# Global route and its repair
$(LAYOUT)/grt.sha: $(LAYOUT)/cts.sha FORCE
	$(call stamp,$(LAYOUT)/cts.sha flow/grt_prepare.tcl flow/grt_report.tcl flow/config.mk tools/tools.mk)

$(LAYOUT)/grt.done: $(LAYOUT)/grt.sha $(LAYOUT)/cts.done
	@echo "global route"
	$(ORFS) do-5_1_grt
	@grep -E "^global_route:" $(LOGS)/5_1_grt.log
	$(call grt_overflow_check,$(LOGS)/5_1_grt.log)
	touch $@

grt: $(LAYOUT)/grt.done

# Detailed route, antenna check and fill cells
$(LAYOUT)/route.sha: $(LAYOUT)/grt.sha FORCE
	$(call stamp,$(LAYOUT)/grt.sha flow/route_report.tcl flow/config.mk tools/tools.mk)

$(LAYOUT)/route.done: $(LAYOUT)/route.sha $(LAYOUT)/grt.done
	@echo "detailed route"
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -E "^route_report:" $(LOGS)/5_2_route.log
	@grep "router violations" $(LOGS)/5_2_route.log | tail -1 | grep -q "report: 0 router" \
	  || { echo "route: FAIL router violations left"; exit 1; }
	touch $@

route: $(LAYOUT)/route.done

# Extraction, final report, DEF, netlist and GDS
$(LAYOUT)/final.sha: $(LAYOUT)/route.sha FORCE
	$(call stamp,$(LAYOUT)/route.sha flow/layer_rc.tcl flow/final_figures.tcl flow/config.mk tools/tools.mk)

$(LAYOUT)/final.done: $(LAYOUT)/final.sha $(LAYOUT)/route.done
	@echo "final report and GDS"
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@grep -E "^final:" $(LOGS)/6_report.log
	touch $@

final: $(LAYOUT)/final.done

# Write a stage's DEF and netlist
define export_stage
	$(call layout_run,flow/export.tcl,$(LOGS)/$(1)_export.log,STAGE=$(1))
	cp $(RESULTS)/$(1).def $(RESULTS)/$(1).v $(LAYOUT)/
	@echo "export: $(LAYOUT)/$(1).def"
endef

# CI flow through global placement
flow-ci: $(LAYOUT)/global_place.done
	$(call layout_check,flow/ci_check.tcl,$(LOGS)/ci_check.log,,ci_check)
	$(call sdc_match_check,$(LOGS)/ci_check.log)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(LAYOUT)/3_3_place_gp.def

# Equivalence of the CI netlist with the base's RTL
equivalence: $(LAYOUT)/global_place.done
	$(call equivalence_cmd,$(realpath build)/flow/equivalence-$(DEST_SLOTS),$(LAYOUT)/3_3_place_gp.v,$(BASE_RTL_FILES),$(SYNTH_DIR))

# Floorplan and scan targets on a placed DEF
CHECK_DEF ?= $(LAYOUT)/3_place.def
check-floorplan:
	@mkdir -p $(LOGS)
	$(call layout_check,scripts/floorplan_check.tcl,$(LOGS)/floorplan_check.log,$(CHECK_SETTINGS) CHECK_DEF=$(abspath $(CHECK_DEF)),floorplan_check)

# The check must fail on a bank turned R180 and on signals allowed onto M9
check-floorplan-bad: $(LAYOUT)/place.done
	sed -f tests/cases/macro_r180.sed $(LAYOUT)/3_place.def > $(LAYOUT)/macro_r180.def
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(abspath $(LAYOUT)/macro_r180.def)
	! $(MAKE) --no-print-directory check-floorplan CHECK_SETTINGS="$$(grep -v "^#" tests/cases/signal_m9.env)"
	@echo "check-floorplan-bad: both bad inputs were refused"

# Timing, congestion and IR drop of the placed design
timing: $(LAYOUT)/place.done
	$(call layout_run,flow/timing.tcl,$(LOGS)/timing.log)
	@grep -E "^timing" $(LOGS)/timing.log

congestion: $(LAYOUT)/place.done
	$(call layout_run,flow/congestion.tcl,$(LOGS)/congestion.log)
	@grep -E "^congestion" $(LOGS)/congestion.log

ir: $(LAYOUT)/place.done
	$(call layout_run,flow/ir.tcl,$(LOGS)/ir.log)
	@grep -E "^ir" $(LOGS)/ir.log

# Hold buffers by the endpoint they serve
HOLD_DB ?= $(FINAL)/6_final.odb
hold-classes: $(FINAL_DONE)
	$(call layout_run,flow/hold_classes.tcl,$(LOGS)/hold_classes.log,HOLD_DB=$(abspath $(HOLD_DB)) HOLD_TABLE=$(abspath $(LAYOUT))/hold_classes.csv)
	@grep -E "^hold_classes" $(LOGS)/hold_classes.log

# Clock arrival at the port registers, by interface
port-skew: $(FINAL_DONE)
	$(call layout_run,flow/port_skew.tcl,$(LOGS)/port_skew.log,$(FINAL_RUN))
	@grep -E "^port_skew" $(LOGS)/port_skew.log

# Early sign-off on the placed DEF
early: $(LAYOUT)/place.done
	timeout 30m signoff run signoff/limmat_dcs.toml --early $(LAYOUT)/3_place.def

# Picture of the placed layout
# Cells are drawn only at a fine scale, so the picture is drawn large and then shrunk.
picture: $(LAYOUT)/place.done
	. $(OBJECTS)/vars.sh && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/3_place.def \
	  PICTURE_HIDE="M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad" \
	  PICTURE_PNG=$(LAYOUT)/placed_full.png timeout 10m openroad -no_splash -exit flow/picture.tcl
	convert $(LAYOUT)/placed_full.png -resize 640x -colors 64 build/flow/limmat_dcs_placed.png
	@echo "picture: build/flow/limmat_dcs_placed.png"

# Hand-off views
include flow/handoff.mk

# Picture of the routed layout
# Spare groups are ringed, in yellow where the ECO uses a cell of the group.
picture-routed: $(FINAL_DONE)
	. $(OBJECTS)/vars.sh && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/6_final.def \
	  PICTURE_HIDE="M8 M9 V8 V9 Pad" \
	  PICTURE_PNG=$(LAYOUT)/routed_full.png timeout 10m openroad -no_splash -exit flow/picture.tcl
	convert $(LAYOUT)/routed_full.png -resize 640x $(LAYOUT)/routed_small.png
	eval convert $(LAYOUT)/routed_small.png \
	  $$(python3 scripts/picture_marks.py $(FINAL)/6_final.def $$(identify -format "%w %h" $(LAYOUT)/routed_small.png)) \
	  -colors 64 build/flow/limmat_dcs_routed.png
	@echo "picture: build/flow/limmat_dcs_routed.png"

# Models
-include model/model.mk

# Sign-off
# Rebuilds the base to GDS, takes the metal-only ECO onto it, checks the floorplan and scan
# targets on the globally placed base, where the placement regions still stand, writes the
# hand-off views of the changed layout and runs the sign-off command on it. Then the
# project's own checks run on its netlist and the hand-off: scan shift, four-state, MBIST,
# RAM-sequential patterns, the STATUS empty test (and its failure on the base), the targets,
# the STIL files, the stand-alone constraints against this run's report, the ECO stages on
# their test lists and the base's RTL against its commit. SIGNOFF_ARGS passes --record or
# --release to the command.
SIGNOFF_ARGS ?=
OWN_CHECKS = check-scan check-xprop check-mbist check-ramseq check-status check-status-bad check-targets \
	check-stil check-stil-ramseq check-stil-mbist check-sdc eco-test eco-metal-bad check-base-rtl
signoff: $(FINAL_DONE) $(RTL_NETLIST)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(LAYOUT)/3_3_place_gp.def
	$(MAKE) --no-print-directory handoff picture-routed
	timeout 3h signoff run signoff/limmat_dcs.toml --out build/signoff/full -j 8 $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

# Sign-off of the base
# The base's own checks read its routed netlist and DEF, not the layout after the ECO.
# SIGNOFF_BASE_ARGS passes --record to the command.
SIGNOFF_BASE_ARGS ?=
BASE_CHECKS = check-scan check-xprop check-mbist check-ramseq check-targets check-stil-mbist
BASE_CHECK_FILES = NETLIST=$(RESULTS)/6_final.v TARGETS_DEF=$(RESULTS)/6_final.def STIL_DIR=build/checks/base-stil
signoff-base: $(LAYOUT)/final.done
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(LAYOUT)/3_3_place_gp.def
	timeout 3h signoff run signoff/limmat_dcs_base.toml --out build/signoff/base -j 8 $(SIGNOFF_BASE_ARGS)
	$(MAKE) --no-print-directory -k $(BASE_CHECKS) $(BASE_CHECK_FILES)

# Continuous integration
ci:
	scripts/ci.sh
