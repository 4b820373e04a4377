# Limmat-DCS build

SHELL := /bin/bash

DEST_SLOTS ?= 256
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES := $(sort $(wildcard rtl/*.v))
FLOW_SDC  ?= constraints/flow.sdc
SYNTH_SDC ?= $(FLOW_SDC)

# The layout is built from rtl/ and timed at the faster speed grade, 1 GHz. The same layout
# is signed off at both grades.
LAYOUT_GRADE := 1ghz

# Outline
# OUTLINE=full is the released outline, signed off at both grades; OUTLINE=compact is the
# derivative in the smaller outline, signed off at 850 MHz. Both are built from the same
# netlist by the same flow, with the settings of flow/outline_$(OUTLINE).mk.
OUTLINE ?= full
ifeq ($(OUTLINE),compact)
OUTLINE_SUFFIX := -compact
OUTLINE_GRADES := 850mhz
VIEWS_DIR      := views/compact
else ifeq ($(OUTLINE),full)
OUTLINE_SUFFIX :=
OUTLINE_GRADES := 850mhz 1ghz
VIEWS_DIR      := views
else
$(error OUTLINE is full or compact, not $(OUTLINE))
endif
OUTLINE_LEVEL := limmat_dcs$(if $(filter compact,$(OUTLINE)),_compact)

# RTL of the layout
# For a metal-only ECO the frozen RTL of the base is kept in a folder of its own, which
# LAYOUT_RTL names, so that changes to rtl/ reach the layout only through the ECO stage.
LAYOUT_RTL ?= rtl
LAYOUT_RTL_FILES := $(sort $(wildcard $(LAYOUT_RTL)/*.v))
SYNTH_DIR := build/flow/synth-$(DEST_SLOTS)
NETLIST   := $(SYNTH_DIR)/limmat_dcs.v
RTL_SYNTH_DIR := build/flow/synth-$(DEST_SLOTS)-rtl
RTL_NETLIST   := $(RTL_SYNTH_DIR)/limmat_dcs.v
LAYOUT    := build/flow/limmat_dcs$(if $(filter compact,$(OUTLINE)),_compact)$(if $(filter 256,$(DEST_SLOTS)),,-$(DEST_SLOTS))
RESULTS   := $(LAYOUT)/results/asap7/limmat_dcs/base
OBJECTS   := $(LAYOUT)/objects/asap7/limmat_dcs/base
LOGS      := $(LAYOUT)/logs/asap7/limmat_dcs/base
REPORTS   := $(LAYOUT)/reports/asap7/limmat_dcs/base

include tools/tools.mk

.PHONY: all synth synth-rtl design-grades check-design-grades floorplan place cts grt route final handoff picture-routed flow-ci equivalence early picture model signoff hold-classes port-skew \
	check-floorplan check-floorplan-bad timing path-classes congestion ir bump-sources load-share power-record clock-gates FORCE
all: place

# Own test-mode and target checks
include tests/checks.mk
include tests/crossings.mk

# Timing ECO on the routed design, and the metal-only ECO
include eco/eco.mk

# The routed layout that is handed over, and the base of the next metal-only ECO
# Scripts that read the flow's results are pointed at it by RESULTS_DIR.
FINAL      := $(RESULTS)
FINAL_DONE := $(LAYOUT)/final.done
FINAL_RUN  := RESULTS_DIR=$(abspath $(FINAL))

# Stamp a stage's inputs by content
# The stamp is rewritten only when the hash changes, so a new date alone redoes nothing.
# Of the settings given on make's command line, only those that the layout reads count:
# the flow's own variables and the outline, slots, threads and RTL folder.
FLOW_SETTINGS := $(filter-out OUTLINE,$(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' flow/config.mk flow/outline_*.mk))
layout_settings = $(strip outline $(OUTLINE) slots $(DEST_SLOTS) threads $(THREADS) rtl $(LAYOUT_RTL) \
	$(foreach name,$(sort $(FLOW_SETTINGS)),$(if $(filter command line,$(origin $(name))),$(name)=$($(name)))))
# The two outlines' layouts are built side by side and share the synthesis stamp, so each
# writes its own temporary file.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo "$(2)"; sha256sum $(1); } > $$new; \
	  if cmp -s $@ $$new; then rm $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
endef

# Synthesis of the layout's RTL
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(LAYOUT_RTL_FILES) $(SYNTH_SDC) constraints/grade.sdc tools/synth.tcl,slots $(DEST_SLOTS) grade $(LAYOUT_GRADE))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(LAYOUT_RTL_FILES)" || { echo "synth: no RTL in $(LAYOUT_RTL)/"; exit 1; }
	@echo "synth: $(LAYOUT_RTL)/, DEST_SLOTS=$(DEST_SLOTS), $(LAYOUT_GRADE)"
	$(call synth_cmd,$(SYNTH_DIR),$(DEST_SLOTS),$(LAYOUT_RTL_FILES))

synth: $(NETLIST)

# Synthesis of rtl/, for the ECO search when the layout is built from a frozen copy
$(RTL_SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC) constraints/grade.sdc tools/synth.tcl,slots $(DEST_SLOTS) grade $(LAYOUT_GRADE))

$(RTL_NETLIST): $(RTL_SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	@echo "synth: rtl/, DEST_SLOTS=$(DEST_SLOTS), $(LAYOUT_GRADE)"
	$(call synth_cmd,$(RTL_SYNTH_DIR),$(DEST_SLOTS),$(RTL_FILES))

synth-rtl: $(RTL_NETLIST)

# Design description of the 1 GHz grade
# It is design.json with the core clock at 1 ns, written by a script so that the two cannot
# drift apart, and the check compares the committed file with a fresh one.
GRADE_DESIGN := designs/limmat_dcs_1ghz.json
design-grades:
	python3 scripts/design_grade.py design.json 1.0 $(GRADE_DESIGN)

check-design-grades:
	@mkdir -p build/checks
	python3 scripts/design_grade.py design.json 1.0 build/checks/limmat_dcs_1ghz.json
	@cmp -s $(GRADE_DESIGN) build/checks/limmat_dcs_1ghz.json \
	  && echo "check-design-grades: PASS, $(GRADE_DESIGN) is design.json at 1 ns" \
	  || { echo "check-design-grades: FAIL, $(GRADE_DESIGN) differs from design.json at 1 ns; run make design-grades"; exit 1; }

# Floorplan, macros, pins, regions, taps and grid
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SDC) flow/config.mk flow/outline_$(OUTLINE).mk flow/floorplan.tcl \
	flow/scan_swap.tcl flow/clock_trace.tcl flow/macro_place.tcl flow/io_place.tcl flow/pass_stages.tcl \
	flow/regions.tcl flow/pdn.tcl flow/spares.tcl flow/export.tcl tools/tools.mk

$(LAYOUT)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(layout_settings))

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

# Equivalence of the CI netlist with the RTL
equivalence: $(LAYOUT)/global_place.done
	$(call equivalence_cmd,$(realpath build)/flow/equivalence-$(DEST_SLOTS),$(LAYOUT)/3_3_place_gp.v,$(LAYOUT_RTL_FILES),$(SYNTH_DIR))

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

# Setup slack by path class at one stage, 3_place, 4_cts or 6_final
PATH_STAGE ?= 3_place
path-classes: $(LAYOUT)/place.done
	$(call layout_run,flow/path_classes.tcl,$(LOGS)/path_classes_$(PATH_STAGE).log,PATH_STAGE=$(PATH_STAGE))
	@grep -E "^path_classes" $(LOGS)/path_classes_$(PATH_STAGE).log

congestion: $(LAYOUT)/place.done
	$(call layout_run,flow/congestion.tcl,$(LOGS)/congestion.log)
	@grep -E "^congestion" $(LOGS)/congestion.log

ir: $(LAYOUT)/place.done
	$(call layout_run,flow/ir.tcl,$(LOGS)/ir.log)
	@grep -E "^ir" $(LOGS)/ir.log

# Bump feed points of the outline for sign-off's IR-drop check
# The file is committed; it is written from the placed design's grid.
bump-sources: $(LAYOUT)/place.done
	python3 scripts/bump_sources.py $(LAYOUT)/3_place.def signoff/$(OUTLINE_LEVEL).sources.toml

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
	timeout 30m signoff run signoff/$(OUTLINE_LEVEL).toml --early $(LAYOUT)/3_place.def --out build/signoff/early$(OUTLINE_SUFFIX)

# Picture of the placed layout
# Cells are drawn only at a fine scale, so the picture is drawn large and then shrunk.
picture: $(LAYOUT)/place.done
	. $(OBJECTS)/vars.sh && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/3_place.def \
	  PICTURE_HIDE="M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad" \
	  PICTURE_PNG=$(LAYOUT)/placed_full.png timeout 10m openroad -no_splash -exit flow/picture.tcl
	convert $(LAYOUT)/placed_full.png -resize 640x -colors 64 build/flow/$(OUTLINE_LEVEL)_placed.png
	@echo "picture: build/flow/$(OUTLINE_LEVEL)_placed.png"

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
	  -colors 64 build/flow/$(OUTLINE_LEVEL)_routed.png
	@echo "picture: build/flow/$(OUTLINE_LEVEL)_routed.png"

# Power record
# The load share of the register groups comes from the workload run on the RTL. The power
# by unit and kind comes from sign-off's table of one level (POWER_LEVEL, a folder under
# build/signoff), read with the routed netlist.
POWER_DIR   := build/power
POWER_LEVEL ?= full
POWER_TITLE ?= $(POWER_LEVEL)
POWER_OUT   ?= $(POWER_DIR)/$(POWER_LEVEL).rst
LOAD_SHARE_LOG := $(POWER_DIR)/load_share/simulation.log
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

load-share: $(CHECK_CELLS)
	@rm -rf $(POWER_DIR)/load_share
	@$(call file_list,$(POWER_DIR)/load_share/files.f,$(CHECK_CELLS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) tests/load_share_tb.sv)
	@$(call simulate_cmd,$(POWER_DIR)/load_share/files.f,load_share_tb,$(LOAD_SHARE_LOG),+test=workload +period_ns=1.176) > /dev/null
	@grep -q "^BENCH PASS" $(LOAD_SHARE_LOG) || { echo "load-share: FAIL, the workload did not pass"; exit 1; }
	@echo "load-share: $$(grep -c '^load_share' $(LOAD_SHARE_LOG)) group lines in $(LOAD_SHARE_LOG)"

POWER_LIMITS  ?= signoff/$(OUTLINE_LEVEL).limits.toml
POWER_NETLIST ?= $(FINAL)/6_final.v
power-record: load-share
	python3 scripts/power_record.py --instances build/signoff/$(POWER_LEVEL)/power/instances.tsv \
	  --netlist $(POWER_NETLIST) --load-share $(LOAD_SHARE_LOG) --limits $(POWER_LIMITS) \
	  --title "$(POWER_TITLE)" --out $(POWER_OUT)

# Clock tree below the clock gates
CLOCK_DB ?= $(FINAL)/6_final.odb
clock-gates: $(FINAL_DONE)
	$(call layout_run,flow/clock_gates.tcl,$(LOGS)/clock_gates.log,CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_TABLE=$(abspath $(LAYOUT))/clock_gates.tsv)
	@grep -E "^clock_gates" $(LOGS)/clock_gates.log

# Models
-include model/model.mk

# Sign-off
# Rebuilds both layouts to GDS, side by side, checks the floorplan and scan targets of each on
# the globally placed design, where the placement regions still stand, writes the hand-off
# views and runs the sign-off command on the three levels side by side on four threads
# each: the released outline at 850 MHz and 1 GHz, and the compact outline at 850 MHz. Then
# the project's own checks run on each outline's netlist and hand-off: scan shift,
# four-state, MBIST, RAM-sequential patterns, the STATUS empty test (and its failure on the
# RTL of release 1.1), the targets, the STIL files, the stand-alone constraints of each grade
# against that grade's report, the ECO stages on their test lists, and the clock-gated
# registers against the ungated RTL of release 2.0. Last, the clock-crossing cases run on the
# RTL, and must fail on the RTL of release 2.2. SIGNOFF_ARGS passes --record or --release to
# the command.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= 4
SIGNOFF_LEVELS = limmat_dcs:full limmat_dcs_1ghz:full-1ghz limmat_dcs_compact:compact
OWN_CHECKS = check-scan check-xprop check-mbist check-ramseq check-status check-status-bad check-targets \
	check-stil check-stil-ramseq check-stil-mbist $(if $(filter full,$(OUTLINE)),check-stil-1ghz) \
	eco-test eco-metal-bad check-gate-lockstep
.PHONY: layouts signoff-outline
layouts:
	@status=0; $(MAKE) --no-print-directory -j2 final-full final-compact || status=1; exit $$status

.PHONY: final-full final-compact
final-full:
	$(MAKE) --no-print-directory final OUTLINE=full
final-compact:
	$(MAKE) --no-print-directory final OUTLINE=compact

# Floorplan check, views and picture of one outline
signoff-outline: $(FINAL_DONE)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(LAYOUT)/3_3_place_gp.def
	$(MAKE) --no-print-directory -j4 handoff
	$(MAKE) --no-print-directory picture-routed

signoff: layouts
	$(MAKE) --no-print-directory signoff-outline OUTLINE=full
	$(MAKE) --no-print-directory signoff-outline OUTLINE=compact
	@mkdir -p build/signoff; pids=""; for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: $${level%%:*} into build/signoff/$${level##*:}, log build/signoff/$${level##*:}.log"; \
	  ( timeout 3h signoff run signoff/$${level%%:*}.toml --out build/signoff/$${level##*:} -j $(SIGNOFF_THREADS) \
	    $(SIGNOFF_ARGS) > build/signoff/$${level##*:}.log 2>&1 ) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(SIGNOFF_LEVELS); do grep -E "^(PASS|FAIL|N/A|SIGNOFF|figures)" build/signoff/$${level##*:}.log; done; \
	exit $$status
	@status=0; for outline in full compact; do \
	  $(MAKE) --no-print-directory -j4 check-sdc OUTLINE=$$outline || status=1; \
	  $(MAKE) --no-print-directory -k own-checks OUTLINE=$$outline || status=1; \
	done; \
	$(MAKE) --no-print-directory -k check-crossings check-crossings-bad || status=1; exit $$status

.PHONY: own-checks
own-checks: $(OWN_CHECKS)

# Continuous integration
ci:
	scripts/ci.sh
