# ECO stage

include tools/eco.mk

# Base
# Both stages work on the routed results of one layout, the outline's own unless
# ECO_RESULTS names another, and keep their runs apart by outline.
ECO_RESULTS ?= $(RESULTS)
ECO_ROOT  := build/eco$(OUTLINE_SUFFIX)
ECO_TEST_LIST ?= tests/cases/eco_upsize$(OUTLINE_SUFFIX).eco

ECO_NAME  ?= limmat_dcs
ECO_LIST  ?= eco/limmat_dcs.eco
ECO_BASE  := $(ECO_RESULTS)/5_2_route.odb
ECO_DIR   := $(ECO_ROOT)/$(ECO_NAME)
ECO_LOG   := $(ECO_ROOT)/$(ECO_NAME).log
ECO_FILES := 5_2_route.odb 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_final.gds

.PHONY: eco eco-test eco-test-buffers eco-bad eco-checks-bad

# Fail early on a missing input
# $(1) target, $(2) file
define eco_need
test -s "$(2)" || { echo "$(1): FAIL, $(2) is missing"; exit 1; }
endef

# Apply a change list to a copy of the routed design
# The frozen results are hashed before and after the run, which fails if any changed.
eco:
	@$(call eco_need,eco,$(ECO_LIST))
	@$(call eco_need,eco,$(OBJECTS)/vars.sh)
	@for file in $(ECO_FILES); do $(call eco_need,eco,$(ECO_RESULTS)/$$file); done
	rm -rf $(ECO_DIR) $(ECO_LOG) $(ECO_DIR).frozen.sha
	mkdir -p $(ECO_ROOT)
	cd $(ECO_RESULTS) && sha256sum * > $(abspath $(ECO_DIR)).frozen.sha
	@( $(call layout_check,flow/eco.tcl,$(abspath $(ECO_LOG)),ECO_LIST=$(abspath $(ECO_LIST)) \
	  ECO_BASE=$(abspath $(ECO_BASE)) ECO_DIR=$(abspath $(ECO_DIR)),eco) ); status=$$?; \
	  cd $(ECO_RESULTS) && sha256sum --check --quiet $(abspath $(ECO_DIR)).frozen.sha \
	  && echo "eco: frozen results unchanged, $$(wc -l < $(abspath $(ECO_DIR)).frozen.sha) files hashed before and after" \
	  || { echo "eco: FAIL the frozen results changed"; exit 1; }; exit $$status
	@if test -s $(ECO_DIR)/limmat_dcs.def; then $(MAKE) --no-print-directory eco-finish; \
	  elif ! grep -q "^eco: .* nothing to apply" $(ECO_LOG); then echo "eco: FAIL no DEF was written"; exit 1; fi

# GDS, timing and equivalence of an ECO result
ECO_TIMING = ECO_LIST=$(abspath $(ECO_LIST)) ECO_TIMING_LABEL=$(1) ECO_TIMING_DB=$(abspath $(2)) \
	ECO_TIMING_SPEF=$(abspath $(3)) ECO_TIMING_REPORT=$(abspath $(ECO_DIR))/timing_$(1).rpt

# The flow's KLayout technology names its LEF files relative to the results folder, so the
# merge takes a copy with the same files named in full.
ECO_LEFS = $(foreach f,$(shell grep -o '<lef-files>[^<]*' $(OBJECTS)/klayout.lyt | sed 's/<lef-files>//'),\
	<lef-files>$(abspath $(ECO_RESULTS)/$(f))</lef-files>)

.PHONY: eco-finish
eco-finish:
	@echo "eco: GDS merge"
	sed -E 's|(<lef-files>[^<]*</lef-files>)+|$(strip $(ECO_LEFS))|' $(OBJECTS)/klayout.lyt > $(ECO_DIR)/klayout.lyt
	. $(OBJECTS)/vars.sh && timeout 20m klayout -zz -rd design_name=limmat_dcs \
	  -rd in_def=$(abspath $(ECO_DIR))/limmat_dcs.def -rd in_files="$$GDSOAS_FILES" -rd seal_file="" \
	  -rd out_file=$(abspath $(ECO_DIR))/limmat_dcs.gds -rd tech_file=$(abspath $(ECO_DIR))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 || { tail -5 $(ECO_DIR)/gds.log; exit 1; }
	@$(call eco_need,eco,$(ECO_DIR)/limmat_dcs.gds)
	@if grep -E "Invalid via|Cannot determine|ERROR" $(ECO_DIR)/gds.log | head -5 | grep .; then \
	  echo "eco: FAIL the GDS merge did not read the whole DEF"; exit 1; fi
	@echo "eco: $(ECO_DIR)/limmat_dcs.gds, $$(stat -c %s $(ECO_DIR)/limmat_dcs.gds) bytes"
	@echo "eco: timing before and after"
	@$(call layout_check,flow/eco_timing.tcl,$(abspath $(ECO_DIR))/timing_before.log,\
	  $(call ECO_TIMING,before,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef),eco_timing: before paths)
	@$(call layout_check,flow/eco_timing.tcl,$(abspath $(ECO_DIR))/timing_after.log,\
	  $(call ECO_TIMING,after,$(ECO_DIR)/limmat_dcs.odb,$(ECO_DIR)/limmat_dcs.spef),eco_timing: after paths)
	tclsh scripts/eco_compare.tcl $(ECO_DIR)/timing_before.log $(ECO_DIR)/timing_after.log $(ECO_RISE) \
	  | tee $(ECO_DIR)/slack.txt; test $${PIPESTATUS[0]} -eq 0
	@echo "eco: equivalence with the frozen netlist"
	$(call eco_equivalence_cmd,$(realpath build)/eco$(OUTLINE_SUFFIX)/$(ECO_NAME)/equivalence,$(abspath $(ECO_RESULTS))/6_final.v,$(abspath $(ECO_DIR))/limmat_dcs.v)
	@ls $(ECO_DIR)

# Check a test run's route and equivalence
# $(1) target, $(2) run name
define eco_test_check
grep -q "^eco: 0 router violations" $(ECO_ROOT)/$(2).log \
  || { echo "$(1): FAIL no router count of 0"; exit 1; }
grep -q "^eco: 0 of .* other nets have other wires" $(ECO_ROOT)/$(2).log \
  || { echo "$(1): FAIL wires of untouched nets changed"; exit 1; }
$(call eco_equivalence_proved,$(ECO_ROOT)/$(2)/equivalence) \
  || { echo "$(1): FAIL no equivalence"; exit 1; }
endef

# Faster cells on the worst setup path
# The slow-corner setup slack through each listed cell must rise.
eco-test:
	$(MAKE) --no-print-directory eco ECO_NAME=test ECO_LIST=$(ECO_TEST_LIST) ECO_RISE=-rise
	@$(call eco_test_check,eco-test,test)
	@echo "eco-test: PASS"

# A swap, a buffer removed, a buffer inserted and a net routed again
# The list names cells of the released layout of release 2.2 (commit 30ee7bd), where it runs.
eco-test-buffers:
	$(MAKE) --no-print-directory eco ECO_NAME=buffers ECO_LIST=tests/cases/eco_buffers-2.2.eco
	@$(call eco_test_check,eco-test-buffers,buffers)
	@echo "eco-test-buffers: PASS"

# A change list that names a missing instance
# The stage must stop with a message and write no result.
eco-bad:
	@if $(MAKE) --no-print-directory eco ECO_NAME=bad ECO_LIST=tests/cases/eco_missing_instance.eco; then \
	  echo "eco-bad: FAIL the list was applied"; exit 1; fi
	@grep -q "^eco: FAIL .*no instance u_ingress.no_such_buffer" $(ECO_ROOT)/bad.log \
	  || { echo "eco-bad: FAIL the run did not name the missing instance"; exit 1; }
	@test ! -e $(ECO_ROOT)/bad || { echo "eco-bad: FAIL $(ECO_ROOT)/bad was written"; exit 1; }
	@echo "eco-bad: PASS, the missing instance was refused and nothing was written"

# The checks behind eco-test on bad inputs
# The slack comparison must refuse the test run read backwards, and the equivalence checker
# must refuse the test netlist with the upsized NOR gate turned into an OR gate. That gate is
# in the test list of release 2.2 (commit 30ee7bd), where this target runs.
ECO_BAD_DIR := $(ECO_ROOT)/checks-bad
eco-checks-bad:
	@$(call eco_need,eco-checks-bad,$(ECO_ROOT)/test/timing_after.log)
	@$(call eco_need,eco-checks-bad,$(ECO_ROOT)/test/limmat_dcs.v)
	rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	sed 's/eco_timing: after /eco_timing: before/' $(ECO_ROOT)/test/timing_after.log > $(ECO_BAD_DIR)/timing_before.log
	sed 's/eco_timing: before/eco_timing: after /' $(ECO_ROOT)/test/timing_before.log > $(ECO_BAD_DIR)/timing_after.log
	@if tclsh scripts/eco_compare.tcl $(ECO_BAD_DIR)/timing_before.log $(ECO_BAD_DIR)/timing_after.log -rise; then \
	  echo "eco-checks-bad: FAIL the fallen slack passed"; exit 1; fi
	sed -f tests/cases/eco_nor_to_or-2.2.sed $(ECO_ROOT)/test/limmat_dcs.v > $(ECO_BAD_DIR)/limmat_dcs.v
	@! cmp -s $(ECO_ROOT)/test/limmat_dcs.v $(ECO_BAD_DIR)/limmat_dcs.v \
	  || { echo "eco-checks-bad: FAIL the sed script changed nothing"; exit 1; }
	@if $(call eco_equivalence_cmd,$(realpath build)/eco$(OUTLINE_SUFFIX)/checks-bad/equivalence,$(abspath $(ECO_RESULTS))/6_final.v,$(abspath $(ECO_BAD_DIR))/limmat_dcs.v); then \
	  echo "eco-checks-bad: FAIL the changed netlist passed"; exit 1; fi
	@$(call eco_equivalence_refuted,$(ECO_BAD_DIR)/equivalence) \
	  || { echo "eco-checks-bad: FAIL the checker gave no verdict of difference"; exit 1; }
	@echo "eco-checks-bad: PASS, both bad inputs were refused"

# Metal-only ECO on the spares
# The change list maps a functional change onto free spare cells of the routed base and
# reroutes only the nets whose pins changed. The result is the layout that is handed over:
# FINAL holds it under the flow's own file names, and the base's results are hashed before
# and after the run.
ECO_METAL_LIST ?= eco/limmat_dcs_metal.eco
ECO_METAL_NAME ?= metal
ECO_METAL_DIR  := $(ECO_ROOT)/$(ECO_METAL_NAME)
ECO_METAL_LOG  := $(ECO_ROOT)/$(ECO_METAL_NAME).log
ECO_METAL_INPUTS = $(ECO_METAL_LIST) flow/eco_metal.tcl flow/eco_metal_report.tcl flow/final_figures.tcl \
	flow/layer_rc.tcl flow/config.mk eco/eco.mk tools/tools.mk

.PHONY: eco-find eco-metal eco-metal-bad

# Find what a change of rtl/ needs
# The base's and rtl/'s netlists are compared register by register, and the fan-in of each
# register that differs is listed for both, with the sources that only the new one reads.
ECO_FIND_DIR := $(ECO_ROOT)/find
eco-find: $(NETLIST) $(RTL_NETLIST)
	@$(call eco_equivalence_cmd,$(realpath build)/eco$(OUTLINE_SUFFIX)/find,$(abspath $(NETLIST)),$(abspath $(RTL_NETLIST))) \
	  && { echo "eco-find: rtl/ and the base are equivalent, nothing to change"; exit 0; } \
	  || $(call eco_equivalence_refuted,$(ECO_FIND_DIR)) \
	  || { echo "eco-find: FAIL the comparison gave no verdict"; exit 1; }
	$(call eco_equivalence_points,$(ECO_FIND_DIR)) > $(ECO_FIND_DIR)/points.txt
	@test -s $(ECO_FIND_DIR)/points.txt || { echo "eco-find: FAIL no differing point was read"; exit 1; }
	@echo "eco-find: $$(wc -l < $(ECO_FIND_DIR)/points.txt) points differ: $$(tr '\n' ' ' < $(ECO_FIND_DIR)/points.txt)"
	python3 scripts/eco_cone.py $(NETLIST) $(RTL_NETLIST) $$(cat $(ECO_FIND_DIR)/points.txt) | tee $(ECO_FIND_DIR)/cones.txt

$(ECO_METAL_DIR).sha: $(LAYOUT)/final.sha FORCE
	$(call stamp,$(LAYOUT)/final.sha $(ECO_METAL_INPUTS))

$(ECO_METAL_DIR)/eco.done: $(ECO_METAL_DIR).sha $(LAYOUT)/final.done
	$(MAKE) --no-print-directory eco-metal

eco-metal:
	@$(call eco_need,eco-metal,$(ECO_METAL_LIST))
	@$(call eco_need,eco-metal,$(ECO_RESULTS)/6_final.odb)
	rm -rf $(ECO_METAL_DIR) $(ECO_METAL_LOG) $(ECO_METAL_DIR).frozen.sha
	mkdir -p $(ECO_ROOT)
	cd $(ECO_RESULTS) && sha256sum * > $(abspath $(ECO_METAL_DIR)).frozen.sha
	@( $(call layout_check,flow/eco_metal.tcl,$(abspath $(ECO_METAL_LOG)),ECO_LIST=$(abspath $(ECO_METAL_LIST)) \
	  ECO_BASE=$(abspath $(ECO_RESULTS))/6_final.odb ECO_DIR=$(abspath $(ECO_METAL_DIR)),eco_metal) ); status=$$?; \
	  cd $(ECO_RESULTS) && sha256sum --check --quiet $(abspath $(ECO_METAL_DIR)).frozen.sha \
	  && echo "eco-metal: the base's results unchanged, $$(wc -l < $(abspath $(ECO_METAL_DIR)).frozen.sha) files hashed before and after" \
	  || { echo "eco-metal: FAIL the base's results changed"; exit 1; }; exit $$status
	@$(call eco_need,eco-metal,$(ECO_METAL_DIR)/limmat_dcs.def)
	cd $(ECO_METAL_DIR) && for ext in odb def v spef; do mv limmat_dcs.$$ext 6_final.$$ext; done
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_METAL_DIR)/6_final.sdc
	@echo "eco-metal: GDS merge"
	sed -E 's|(<lef-files>[^<]*</lef-files>)+|$(strip $(ECO_LEFS))|' $(OBJECTS)/klayout.lyt > $(ECO_METAL_DIR)/klayout.lyt
	. $(OBJECTS)/vars.sh && timeout 20m klayout -zz -rd design_name=limmat_dcs \
	  -rd in_def=$(abspath $(ECO_METAL_DIR))/6_final.def -rd in_files="$$GDSOAS_FILES" -rd seal_file="" \
	  -rd out_file=$(abspath $(ECO_METAL_DIR))/6_final.gds -rd tech_file=$(abspath $(ECO_METAL_DIR))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_METAL_DIR)/gds.log 2>&1 || { tail -5 $(ECO_METAL_DIR)/gds.log; exit 1; }
	@if grep -E "Invalid via|Cannot determine|ERROR" $(ECO_METAL_DIR)/gds.log | head -5 | grep .; then \
	  echo "eco-metal: FAIL the GDS merge did not read the whole DEF"; exit 1; fi
	@echo "eco-metal: $(ECO_METAL_DIR)/6_final.gds, $$(stat -c %s $(ECO_METAL_DIR)/6_final.gds) bytes"
	@$(call layout_check,flow/eco_metal_report.tcl,$(abspath $(ECO_METAL_DIR))/report.log,\
	  RESULTS_DIR=$(abspath $(ECO_METAL_DIR)),\(final:\|eco_metal\))
	python3 scripts/eco_layers.py $(ECO_RESULTS)/6_final.def $(ECO_METAL_DIR)/6_final.def > $(ECO_METAL_DIR)/layers.txt
	@tail -1 $(ECO_METAL_DIR)/layers.txt
	touch $(ECO_METAL_DIR)/eco.done

# A change list that needs a cell the spares do not hold
# The stage must stop with a message before it changes or writes anything.
eco-metal-bad:
	@if $(MAKE) --no-print-directory eco-metal ECO_METAL_NAME=metal-bad ECO_METAL_LIST=tests/cases/eco_metal_xor.eco; then \
	  echo "eco-metal-bad: FAIL the list was applied"; exit 1; fi
	@grep -q "^eco_metal: FAIL .*the spares hold no cell of kind xor2" $(ECO_ROOT)/metal-bad.log \
	  || { echo "eco-metal-bad: FAIL the run did not name the missing kind"; exit 1; }
	@test ! -e $(ECO_ROOT)/metal-bad || { echo "eco-metal-bad: FAIL $(ECO_ROOT)/metal-bad was written"; exit 1; }
	@echo "eco-metal-bad: PASS, the list was refused and nothing was written"
