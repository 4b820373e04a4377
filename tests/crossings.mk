# Clock-crossing checks of the register and MBIST paths

.PHONY: check-crossings check-crossings-bad

CROSSINGS_DIR := $(CHECKS_DIR)/crossings
CROSSINGS_CASES := mbist_entry ahb_reset mbist_reset
CROSSINGS_UNIT := dcs_ahb dcs_regs dcs_sync dcs_clock_gate
CROSSINGS_MACROS := $(filter-out %/fakeram7_256x32.v,$(MACRO_MODELS)) tests/cases/fakeram7_256x32_read_stuck.v
CROSSINGS_BENCHES := tests/ahb_crossing_tb.sv tests/mbist_reset_tb.sv

# Bench, file list and plusargs of each case
# The register cases run on the slave and the register block alone, the MBIST case on the
# whole design with link banks that fail.
crossings_top = $(if $(filter mbist_reset,$(1)),mbist_reset_tb,ahb_crossing_tb)
crossings_list = $(if $(filter mbist_reset,$(1)),design.f,unit.f)
crossings_args = $(if $(filter mbist_reset,$(1)),,+case=$(1))

# Write both file lists
# $(1) RTL folder, $(2) work folder
define crossings_lists
$(call file_list,$(2)/unit.f,$(CHECK_CELLS) $(foreach unit,$(CROSSINGS_UNIT),$(1)/$(unit).v) tests/ahb_crossing_tb.sv) && \
$(call file_list,$(2)/design.f,$(CHECK_CELLS) $(CROSSINGS_MACROS) $(1)/*.v tests/mbist_reset_tb.sv)
endef

# Run one case, show its summary and pass on its PASS line
# $(1) case, $(2) work folder
define crossings_case
( $(call simulate_cmd,$(2)/$(call crossings_list,$(1)),$(call crossings_top,$(1)),$(2)/$(1).log,$(call crossings_args,$(1))) > /dev/null; \
  status=$$?; \
  grep -E "bad phases of|served after the reset|after Select-DR-Scan|(ahb_crossing|mbist_reset): (PASS|FAIL)" $(2)/$(1).log; \
  [ $$status -eq 0 ] && grep -q "^$(patsubst %_tb,%,$(call crossings_top,$(1))): PASS" $(2)/$(1).log )
endef

# Fail early on a missing bench, model or RTL file
# $(1) check, $(2) RTL folder
define crossings_inputs
for file in $(CROSSINGS_BENCHES) $(CROSSINGS_MACROS) $(foreach unit,$(CROSSINGS_UNIT),$(2)/$(unit).v); do \
  $(call need_file,$(1),$$file); \
done
endef

check-crossings: $(CHECK_CELLS)
	@$(call crossings_inputs,check-crossings,rtl)
	@rm -rf $(CROSSINGS_DIR)/rtl
	@$(call crossings_lists,rtl,$(CROSSINGS_DIR)/rtl)
	@status=0; \
	$(foreach case,$(CROSSINGS_CASES), \
	  echo "check-crossings: $(case) on rtl/"; \
	  if $(call crossings_case,$(case),$(CROSSINGS_DIR)/rtl); then \
	    echo "check-crossings: $(case) PASS"; \
	  else \
	    echo "check-crossings: $(case) FAIL, log $(CROSSINGS_DIR)/rtl/$(case).log"; status=1; \
	  fi;) \
	[ $$status -eq 0 ] && echo "check-crossings: PASS" || { echo "check-crossings: FAIL"; exit 1; }

# The RTL of release 2.2, before the crossing fixes, must fail every case
# Each case must stop on its own fault, found in its log. The RTL is taken from the history,
# so a clone without that commit cannot run the check, which then fails.
CROSSINGS_BAD_COMMIT := 30ee7bd
CROSSINGS_BAD_RTL := $(CROSSINGS_DIR)/bad-rtl
CROSSINGS_FAULT_mbist_entry := ^ahb_crossing: mbist_entry .* bad, ERROR with CTRL written
CROSSINGS_FAULT_ahb_reset := ^ahb_crossing: ahb_reset .* bad, CTRL held the SCRATCH bits
CROSSINGS_FAULT_mbist_reset := ^mbist_reset: .* done 1 with the flags of .*link.* clear
CROSSINGS_REFUSED_mbist_entry := phases answered ERROR with CTRL written at MBIST entry
CROSSINGS_REFUSED_ahb_reset := phases with the SCRATCH data in CTRL after an AHB reset
CROSSINGS_REFUSED_mbist_reset := captures with done and the link banks' flags cleared by a core reset

check-crossings-bad: $(CHECK_CELLS)
	@git cat-file -e $(CROSSINGS_BAD_COMMIT)^{commit} 2>/dev/null \
	  || { echo "check-crossings-bad: FAIL, commit $(CROSSINGS_BAD_COMMIT) is not in this clone"; exit 1; }
	@rm -rf $(CROSSINGS_DIR)/bad $(CROSSINGS_BAD_RTL) && mkdir -p $(CROSSINGS_BAD_RTL)
	git archive $(CROSSINGS_BAD_COMMIT) rtl | tar -x -C $(CROSSINGS_BAD_RTL)
	@$(call crossings_inputs,check-crossings-bad,$(CROSSINGS_BAD_RTL)/rtl)
	@$(call crossings_lists,$(CROSSINGS_BAD_RTL)/rtl,$(CROSSINGS_DIR)/bad)
	@status=0; refused=""; \
	$(foreach case,$(CROSSINGS_CASES), \
	  echo "check-crossings-bad: $(case) on the RTL of $(CROSSINGS_BAD_COMMIT)"; \
	  if $(call crossings_case,$(case),$(CROSSINGS_DIR)/bad); then \
	    echo "check-crossings-bad: $(case) FAIL, the case passed"; status=1; \
	  elif ! grep -q -E "$(CROSSINGS_FAULT_$(case))" $(CROSSINGS_DIR)/bad/$(case).log; then \
	    echo "check-crossings-bad: $(case) FAIL, the run stopped without finding its fault"; status=1; \
	  else \
	    count=$$(grep -c -E "$(CROSSINGS_FAULT_$(case))" $(CROSSINGS_DIR)/bad/$(case).log); \
	    echo "check-crossings-bad: $(case) refused, $$count $(CROSSINGS_REFUSED_$(case))"; \
	    refused="$$refused, $$count $(CROSSINGS_REFUSED_$(case))"; \
	  fi;) \
	[ $$status -eq 0 ] || { echo "check-crossings-bad: FAIL, logs in $(CROSSINGS_DIR)/bad"; exit 1; }; \
	echo "check-crossings-bad: PASS, the RTL of $(CROSSINGS_BAD_COMMIT) was refused$$refused"
