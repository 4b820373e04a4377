# Test-mode and target checks

include tools/checks.mk

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad check-mbist check-mbist-bad \
	check-gate-lockstep check-gate-lockstep-bad \
	check-targets check-targets-bad check-status check-status-bad

CHECKS_DIR := build/checks$(OUTLINE_SUFFIX)
CELL_MODEL_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
MACRO_MODELS := models/fakeram_256x128.v models/fakeram7_256x32.v models/fakeregfile_128x64.v

# Latest layout netlist and DEF
# The final layout comes first, then the earlier stages.
# NETLIST names the synthesized netlist in the Makefile, so only a value given on the
# command line is taken here.
LAYOUT_STAGES = 6_final 5_route 4_cts 3_place
latest_stage = $(firstword $(wildcard $(FINAL)/6_final.$(1)) \
	$(foreach stage,$(LAYOUT_STAGES),$(wildcard $(LAYOUT)/$(stage).$(1) $(RESULTS)/$(stage).$(1))) \
	$(LAYOUT)/3_place.$(1))
LAYOUT_NETLIST = $(call latest_stage,v)
LAYOUT_DEF = $(call latest_stage,def)
CHECK_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(LAYOUT_NETLIST))
SCAN_CHAIN_ORDER ?= $(LAYOUT)/scan_chains.txt
TARGETS_DEF ?= $(LAYOUT_DEF)

# Cell models for simulation
# Flop and latch outputs get 10 ps, so that no flop takes its neighbour's new value where
# its clock passes more zero-delay buffers or a clock gate.
# The kit models only the R cells; the L and SL cells are copies under their own names.
# Tap, fill and decap cells come as empty modules.
CELL_MODEL_FILES := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,SIMPLE_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	AO_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v) $(CELL_MODEL_DIR)/empty.v
CHECK_CELLS := $(CHECKS_DIR)/cells/cells_R.v $(CHECKS_DIR)/cells/cells_L.v $(CHECKS_DIR)/cells/cells_SL.v

$(CHECKS_DIR)/cells/cells_R.v: $(CELL_MODEL_FILES)
	@mkdir -p $(dir $@)
	cat $^ | sed -E 's/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /' > $@

$(CHECKS_DIR)/cells/cells_%.v: $(CHECKS_DIR)/cells/cells_R.v
	perl -0777 -pe 's/^primitive\b.*?^endprimitive\b//msg; s/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# Write a simulation file list
# $(1) list, $(2) files
define file_list
mkdir -p $(dir $(1)) && printf '%s\n' $(abspath $(2)) > $(1)
endef

# Fail early on a missing input
# $(1) check, $(2) file
define need_file
test -s "$(2)" || { echo "$(1): FAIL, $(2) is missing"; exit 1; }
endef

# Scan shift through every chain
# $(1) netlist, $(2) work folder
define scan_run
scripts/scan_shift.sh $(1) $(SCAN_CHAIN_ORDER) $(2) && \
$(call file_list,$(2)/files.f,$(CHECK_CELLS) $(MACRO_MODELS) $(1) tests/scan_shift_tb.sv) && \
$(call simulate_cmd,$(2)/files.f,scan_shift_tb,$(2)/simulation.log,+chains=$(abspath $(2)/chains.hex)) && \
grep -q "^scan_shift: PASS" $(2)/simulation.log
endef

check-scan: $(CHECK_CELLS)
	@$(call need_file,check-scan,$(CHECK_NETLIST))
	@$(call scan_run,$(CHECK_NETLIST),$(CHECKS_DIR)/scan) \
	  && echo "check-scan: PASS" || { echo "check-scan: FAIL"; exit 1; }

# One flop's scan input is tied low in a copy of the netlist
check-scan-bad: $(CHECK_CELLS)
	@$(call need_file,check-scan-bad,$(CHECK_NETLIST))
	@rm -rf $(CHECKS_DIR)/scan-bad && mkdir -p $(CHECKS_DIR)/scan-bad
	sed -f tests/cases/scan_broken_chain.sed $(CHECK_NETLIST) > $(CHECKS_DIR)/scan-bad/netlist.v
	@if $(call scan_run,$(CHECKS_DIR)/scan-bad/netlist.v,$(CHECKS_DIR)/scan-bad); then \
	  echo "check-scan-bad: FAIL, the broken chain passed"; exit 1; fi
	@grep -q "^scan_shift: chain .* FAIL" $(CHECKS_DIR)/scan-bad/simulation.log \
	  || { echo "check-scan-bad: FAIL, the run stopped before judging the chains"; exit 1; }
	@echo "check-scan-bad: PASS, the broken chain was refused"

# Unknown control outputs after reset
# $(1) design files, $(2) work folder, $(3) plusargs
define xprop_run
$(call file_list,$(2)/files.f,$(CHECK_CELLS) $(MACRO_MODELS) $(1) tests/xprop_tb.sv) && \
$(call simulate_cmd,$(2)/files.f,xprop_tb,$(2)/simulation.log,$(3)) && \
grep -q "^xprop: PASS" $(2)/simulation.log
endef

check-xprop: $(CHECK_CELLS)
	@$(call need_file,check-xprop,$(CHECK_NETLIST))
	@$(call xprop_run,$(RTL_FILES),$(CHECKS_DIR)/xprop-rtl,+design=RTL) \
	  && $(call xprop_run,$(CHECK_NETLIST),$(CHECKS_DIR)/xprop-netlist,+design=$(CHECK_NETLIST)) \
	  && echo "check-xprop: PASS" || { echo "check-xprop: FAIL"; exit 1; }

# The AHB reset is left out of the reset sequence
XPROP_BAD_ARGS = $(shell grep -v "^#" tests/cases/xprop_no_ahb_reset.args)
check-xprop-bad: $(CHECK_CELLS)
	@$(call need_file,check-xprop-bad,$(CHECK_NETLIST))
	@rm -rf $(CHECKS_DIR)/xprop-bad
	@if $(call xprop_run,$(CHECK_NETLIST),$(CHECKS_DIR)/xprop-bad,+design=$(CHECK_NETLIST) $(XPROP_BAD_ARGS)); then \
	  echo "check-xprop-bad: FAIL, the unknown outputs passed"; exit 1; fi
	@grep -q "^xprop: ahb_hreadyout *unknown" $(CHECKS_DIR)/xprop-bad/simulation.log \
	  || { echo "check-xprop-bad: FAIL, the run did not find ahb_hreadyout unknown"; exit 1; }
	@echo "check-xprop-bad: PASS, the unknown outputs were refused"

# MBIST through the TAP
# $(1) netlist, $(2) macro models, $(3) work folder
define mbist_run
$(call file_list,$(3)/files.f,$(CHECK_CELLS) $(2) $(1) tests/mbist_tap_tb.sv) && \
$(call simulate_cmd,$(3)/files.f,mbist_tap_tb,$(3)/simulation.log,) && \
grep -q "^mbist_tap: PASS" $(3)/simulation.log
endef

check-mbist: $(CHECK_CELLS)
	@$(call need_file,check-mbist,$(CHECK_NETLIST))
	@$(call mbist_run,$(CHECK_NETLIST),$(MACRO_MODELS),$(CHECKS_DIR)/mbist) \
	  && echo "check-mbist: PASS" || { echo "check-mbist: FAIL"; exit 1; }

# The link banks' model has a stuck bit
check-mbist-bad: $(CHECK_CELLS)
	@$(call need_file,check-mbist-bad,$(CHECK_NETLIST))
	@rm -rf $(CHECKS_DIR)/mbist-bad
	@if $(call mbist_run,$(CHECK_NETLIST),$(filter-out %/fakeram7_256x32.v,$(MACRO_MODELS)) \
	    tests/cases/fakeram7_256x32_stuck.v,$(CHECKS_DIR)/mbist-bad); then \
	  echo "check-mbist-bad: FAIL, the stuck bit passed"; exit 1; fi
	@grep -q "mbist_tap: link0 fails" $(CHECKS_DIR)/mbist-bad/simulation.log \
	  || { echo "check-mbist-bad: FAIL, the run did not name the link banks"; exit 1; }
	@echo "check-mbist-bad: PASS, the stuck bit was refused"

# The bench's STATUS empty test on a netlist
# $(1) netlist, $(2) work folder
define status_run
$(call file_list,$(2)/files.f,$(CHECK_CELLS) $(MACRO_MODELS) $(1) tb/dcs_ref_model.sv tb/limmat_dcs_tb.sv) && \
$(call simulate_cmd,$(2)/files.f,limmat_dcs_tb,$(2)/simulation.log,+test=status_empty) && \
grep -q "^BENCH PASS" $(2)/simulation.log
endef

check-status: $(CHECK_CELLS)
	@$(call need_file,check-status,$(CHECK_NETLIST))
	@rm -rf $(CHECKS_DIR)/status
	@$(call status_run,$(CHECK_NETLIST),$(CHECKS_DIR)/status) \
	  && echo "check-status: PASS, $(CHECK_NETLIST)" || { echo "check-status: FAIL, $(CHECK_NETLIST)"; exit 1; }

# The RTL of release 1.1, before the STATUS empty fix, must fail the same test
# It is taken from the history, so a clone without that commit cannot run the check, which
# then fails.
STATUS_BAD_COMMIT := 65aa621
STATUS_BAD_RTL := $(CHECKS_DIR)/status-bad-rtl
check-status-bad: $(CHECK_CELLS)
	@git cat-file -e $(STATUS_BAD_COMMIT)^{commit} 2>/dev/null \
	  || { echo "check-status-bad: FAIL, commit $(STATUS_BAD_COMMIT) is not in this clone"; exit 1; }
	@rm -rf $(CHECKS_DIR)/status-bad $(STATUS_BAD_RTL) && mkdir -p $(STATUS_BAD_RTL)
	git archive $(STATUS_BAD_COMMIT) rtl | tar -x -C $(STATUS_BAD_RTL)
	@if $(call status_run,$(STATUS_BAD_RTL)/rtl/*.v,$(CHECKS_DIR)/status-bad); then \
	  echo "check-status-bad: FAIL, the RTL of $(STATUS_BAD_COMMIT) passed"; exit 1; fi
	@grep -q "STATUS reads .* empty, with descriptors held" $(CHECKS_DIR)/status-bad/simulation.log \
	  || { echo "check-status-bad: FAIL, the run did not find empty read while descriptors were held"; exit 1; }
	@echo "check-status-bad: PASS, the RTL of $(STATUS_BAD_COMMIT) read empty with descriptors held"

# Measured targets on a layout
# $(1) DEF, $(2) work folder
define targets_run
mkdir -p $(2) && \
$(call layout_check_live,scripts/targets.tcl,$(abspath $(2))/targets.log,TARGETS_DEF=$(abspath $(1)) TARGETS_DIR=$(abspath $(2)),targets) && \
grep -q "^targets: PASS" $(2)/targets.log
endef

# The routed layout is judged on its wires; the database after global routing is routed
# again by the script, so that the stitch share is also known before detailed routing.
TARGETS_GR_DB ?= $(RESULTS)/5_1_grt.odb
check-targets:
	@$(call need_file,check-targets,$(TARGETS_DEF))
	@$(call need_file,check-targets,$(TARGETS_GR_DB))
	@$(call need_file,check-targets,$(OBJECTS)/vars.sh)
	@status=0; \
	$(call targets_run,$(TARGETS_DEF),$(CHECKS_DIR)/targets) || status=1; \
	$(call targets_run,$(TARGETS_GR_DB),$(CHECKS_DIR)/targets-gr) || status=1; \
	[ $$status -eq 0 ] && echo "check-targets: PASS" || { echo "check-targets: FAIL"; exit 1; }

# Every cell of the layout is turned SLVT
check-targets-bad:
	@$(call need_file,check-targets-bad,$(TARGETS_DEF))
	@$(call need_file,check-targets-bad,$(OBJECTS)/vars.sh)
	@rm -rf $(CHECKS_DIR)/targets-bad && mkdir -p $(CHECKS_DIR)/targets-bad
	sed -f tests/cases/slvt_everywhere.sed $(TARGETS_DEF) > $(CHECKS_DIR)/targets-bad/layout.def
	@if $(call targets_run,$(CHECKS_DIR)/targets-bad/layout.def,$(CHECKS_DIR)/targets-bad); then \
	  echo "check-targets-bad: FAIL, the SLVT layout passed"; exit 1; fi
	@grep -q "^targets: FAIL SLVT" $(CHECKS_DIR)/targets-bad/targets.log \
	  || { echo "check-targets-bad: FAIL, the run did not refuse the SLVT share"; exit 1; }
	@echo "check-targets-bad: PASS, the SLVT layout was refused"

# RAM-sequential patterns behind the SRAM outputs
# $(1) netlist, $(2) macro models, $(3) work folder
define ramseq_run
tclsh scripts/ramseq_chains.tcl $(1) $(SCAN_CHAIN_ORDER) $(3) && \
$(call file_list,$(3)/files.f,$(CHECK_CELLS) $(2) $(1) tests/ramseq_tb.sv) && \
$(call simulate_cmd,$(3)/files.f,ramseq_tb,$(3)/simulation.log,+chains=$(abspath $(3)/chain_map.txt)) && \
grep -q "^ramseq: PASS" $(3)/simulation.log
endef

.PHONY: check-ramseq check-ramseq-bad

check-ramseq: $(CHECK_CELLS)
	@$(call need_file,check-ramseq,$(CHECK_NETLIST))
	@$(call need_file,check-ramseq,$(SCAN_CHAIN_ORDER))
	@rm -rf $(CHECKS_DIR)/ramseq
	@$(call ramseq_run,$(CHECK_NETLIST),$(MACRO_MODELS),$(CHECKS_DIR)/ramseq) \
	  && echo "check-ramseq: PASS" || { echo "check-ramseq: FAIL"; exit 1; }

# Bit 17 of one word of link bank 2 reads 1 in a copy of the link banks' model
check-ramseq-bad: $(CHECK_CELLS)
	@$(call need_file,check-ramseq-bad,$(CHECK_NETLIST))
	@$(call need_file,check-ramseq-bad,$(SCAN_CHAIN_ORDER))
	@rm -rf $(CHECKS_DIR)/ramseq-bad
	@if $(call ramseq_run,$(CHECK_NETLIST),$(filter-out %/fakeram7_256x32.v,$(MACRO_MODELS)) \
	    tests/cases/fakeram7_256x32_read_stuck.v,$(CHECKS_DIR)/ramseq-bad); then \
	  echo "check-ramseq-bad: FAIL, the stuck bit passed"; exit 1; fi
	@grep -q "^ramseq: link2 u_dequeue.token_sequence\[5\] expected 0, read 1, wrong" $(CHECKS_DIR)/ramseq-bad/simulation.log \
	  || { echo "check-ramseq-bad: FAIL, the run did not find the stuck bit of link2"; exit 1; }
	@echo "check-ramseq-bad: PASS, the stuck bit was refused"
include tests/stil.mk

# Clock-gated registers against the ungated design of release 2.0
# Every run of the bench drives both designs. Where the ungated design knows a value, the
# gated registers and every output must equal it on every cycle. The MBIST fault run is left
# out, because it plants faults in the first design's macros alone.
GATE_BASE_COMMIT := 989210e
GATE_BASE_RTL := $(CHECKS_DIR)/lockstep/base
GATE_LOCKSTEP_RUNS := workload batches bank_pressure reuse resets mbist registers model_cases \
	rotation,status_empty random:1 random:2

# $(1) RTL files of the gated design, $(2) work folder
define lockstep_run
$(call file_list,$(2)/files.f,$(CHECK_CELLS) $(MACRO_MODELS) $(1) $(BENCH_FILES) $(wildcard $(GATE_BASE_RTL)/rtl/*.v) \
	tests/gate_lockstep_tb.sv) && \
( status=0; for run in $(GATE_LOCKSTEP_RUNS); do \
  test=$${run%%:*}; seed=$$(echo $$run | sed -n 's/.*://p'); \
  $(call simulate_cmd,$(2)/files.f,gate_lockstep_tb,$(2)/$$run.log,+test=$$test $${seed:++seed=$$seed} +period_ns=1.176) > /dev/null; \
  if grep -q "^BENCH PASS" $(2)/$$run.log && grep -q "^gate_lockstep: PASS" $(2)/$$run.log; then \
    echo "gate_lockstep: $$run $$(grep '^gate_lockstep: PASS' $(2)/$$run.log | sed 's/^gate_lockstep: //')"; \
  else echo "gate_lockstep: $$run FAIL"; grep "^gate_lockstep" $(2)/$$run.log | head -3; status=1; fi; \
done; exit $$status )
endef

$(GATE_BASE_RTL)/done: $(CHECK_CELLS) tests/cases/base_crossing_fix.pl rtl/dcs_ahb.v
	@git cat-file -e $(GATE_BASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "check-gate-lockstep: FAIL, commit $(GATE_BASE_COMMIT) is not in this clone"; exit 1; }
	@rm -rf $(GATE_BASE_RTL) && mkdir -p $(GATE_BASE_RTL)
	git archive $(GATE_BASE_COMMIT) rtl | tar -x -C $(GATE_BASE_RTL)
	perl tests/cases/base_crossing_fix.pl $(GATE_BASE_RTL)/rtl/dcs_mbist.v
	cp rtl/dcs_ahb.v $(GATE_BASE_RTL)/rtl/dcs_ahb.v
	sed -i -E 's/\b(dcs_[a-z_]+|limmat_dcs)\b/base_\1/g' $(GATE_BASE_RTL)/rtl/*.v
	@touch $@

check-gate-lockstep: $(GATE_BASE_RTL)/done
	@rm -rf $(CHECKS_DIR)/lockstep/rtl
	@$(call lockstep_run,$(RTL_FILES),$(CHECKS_DIR)/lockstep/rtl) \
	  && echo "check-gate-lockstep: PASS" || { echo "check-gate-lockstep: FAIL"; exit 1; }

# The linked bitmap's enable loses its drain term
check-gate-lockstep-bad: $(GATE_BASE_RTL)/done
	@rm -rf $(CHECKS_DIR)/lockstep/bad && mkdir -p $(CHECKS_DIR)/lockstep/bad/rtl
	cp $(RTL_FILES) $(CHECKS_DIR)/lockstep/bad/rtl/
	sed -i -f tests/cases/gate_enable_no_drain.sed $(CHECKS_DIR)/lockstep/bad/rtl/dcs_dequeue.v
	@! cmp -s rtl/dcs_dequeue.v $(CHECKS_DIR)/lockstep/bad/rtl/dcs_dequeue.v \
	  || { echo "check-gate-lockstep-bad: FAIL, the edit changed nothing"; exit 1; }
	@if $(call lockstep_run,$(wildcard $(CHECKS_DIR)/lockstep/bad/rtl/*.v),$(CHECKS_DIR)/lockstep/bad); then \
	  echo "check-gate-lockstep-bad: FAIL, the broken enable passed"; exit 1; fi
	@echo "check-gate-lockstep-bad: PASS, the broken enable was refused"
