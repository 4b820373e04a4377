# STIL test procedures and their checks

.PHONY: stil check-stil check-stil-ramseq check-stil-bad check-stil-mbist check-stil-mbist-bad check-stil-1ghz

STIL_ROOT ?= $(HANDOFF)/stil
STIL_NETLIST ?= $(CHECK_NETLIST)

# Speed grades
# Each grade has its own files, which differ in the at-speed clk pulses. The checks read one
# grade's files, 850mhz unless STIL_GRADE names another.
STIL_GRADES := $(filter $(addsuffix :%,$(OUTLINE_GRADES)),850mhz:1176 1ghz:1000)
STIL_GRADE ?= 850mhz
STIL_DIR ?= $(STIL_ROOT)/$(STIL_GRADE)

# Write the procedures and patterns from the chain order and netlist
stil:
	@$(call need_file,stil,$(STIL_NETLIST))
	@$(call need_file,stil,$(SCAN_CHAIN_ORDER))
	@for grade in $(STIL_GRADES); do \
	  timeout 5m tclsh scripts/stil_write.tcl $(STIL_NETLIST) $(SCAN_CHAIN_ORDER) $(STIL_ROOT)/$${grade%%:*} $${grade##*:} \
	    || exit 1; \
	done

# Expand one STIL file into vectors and apply them to a netlist
# $(1) STIL file, $(2) netlist, $(3) work folder, $(4) macro models, $(5) chain order to compare
define stil_run
timeout 5m tclsh scripts/stil_read.tcl $(1) $(3)/vectors.txt $(5) && \
$(call file_list,$(3)/files.f,$(CHECK_CELLS) $(4) $(2) tests/stil_tb.sv) && \
$(call simulate_cmd,$(3)/files.f,stil_tb,$(3)/simulation.log,+vectors=$(abspath $(3)/vectors.txt)) && \
grep -q "^stil: PASS" $(3)/simulation.log
endef

check-stil: stil $(CHECK_CELLS)
	@$(call need_file,check-stil,$(CHECK_NETLIST))
	@rm -rf $(CHECKS_DIR)/stil-$(STIL_GRADE)/scan
	@$(call stil_run,$(STIL_DIR)/limmat_dcs.stil,$(CHECK_NETLIST),$(CHECKS_DIR)/stil-$(STIL_GRADE)/scan,$(MACRO_MODELS),$(SCAN_CHAIN_ORDER)) \
	  && echo "check-stil: PASS, $(STIL_GRADE)" || { echo "check-stil: FAIL"; exit 1; }

check-stil-ramseq: stil $(CHECK_CELLS)
	@$(call need_file,check-stil-ramseq,$(CHECK_NETLIST))
	@rm -rf $(CHECKS_DIR)/stil-$(STIL_GRADE)/ramseq
	@$(call stil_run,$(STIL_DIR)/limmat_dcs_ramseq.stil,$(CHECK_NETLIST),$(CHECKS_DIR)/stil-$(STIL_GRADE)/ramseq,$(MACRO_MODELS),$(SCAN_CHAIN_ORDER)) \
	  && echo "check-stil-ramseq: PASS, $(STIL_GRADE)" || { echo "check-stil-ramseq: FAIL"; exit 1; }

# MBIST through the TAP, judged on its tdo strobes
# The file has no chains, so the reader is given no chain order.
check-stil-mbist: stil $(CHECK_CELLS)
	@$(call need_file,check-stil-mbist,$(CHECK_NETLIST))
	@rm -rf $(CHECKS_DIR)/stil-$(STIL_GRADE)/mbist
	@$(call stil_run,$(STIL_DIR)/limmat_dcs_mbist.stil,$(CHECK_NETLIST),$(CHECKS_DIR)/stil-$(STIL_GRADE)/mbist,$(MACRO_MODELS),) \
	  && echo "check-stil-mbist: PASS, $(STIL_GRADE), $$(sed -n 's/^stil: PASS, \([0-9]*\) strobes.*/\1/p' \
	    $(CHECKS_DIR)/stil-$(STIL_GRADE)/mbist/simulation.log) tdo strobes compared" \
	  || { echo "check-stil-mbist: FAIL"; exit 1; }

# The link banks' model has a stuck bit, and exactly their four fail flags must read wrong
STIL_MBIST_STUCK = result_link0 result_link1 result_link2 result_link3
check-stil-mbist-bad: stil $(CHECK_CELLS)
	@$(call need_file,check-stil-mbist-bad,$(CHECK_NETLIST))
	@rm -rf $(CHECKS_DIR)/stil-$(STIL_GRADE)/mbist-bad
	@if $(call stil_run,$(STIL_DIR)/limmat_dcs_mbist.stil,$(CHECK_NETLIST),$(CHECKS_DIR)/stil-$(STIL_GRADE)/mbist-bad,\
	    $(filter-out %/fakeram7_256x32.v,$(MACRO_MODELS)) tests/cases/fakeram7_256x32_stuck.v,); then \
	  echo "check-stil-mbist-bad: FAIL, the stuck bit passed"; exit 1; fi
	@grep -q "stil: FAIL, $(words $(STIL_MBIST_STUCK)) of [0-9]* strobes wrong" $(CHECKS_DIR)/stil-$(STIL_GRADE)/mbist-bad/simulation.log \
	  || { echo "check-stil-mbist-bad: FAIL, the run did not end with $(words $(STIL_MBIST_STUCK)) wrong strobes"; exit 1; }
	@wrong="$$(sed -n 's/^stil: cycle .*, tdo (\([a-z0-9_]*\)) expected .*, wrong$$/\1/p' \
	    $(CHECKS_DIR)/stil-$(STIL_GRADE)/mbist-bad/simulation.log | sort | xargs)"; \
	  [ "$$wrong" = "$(STIL_MBIST_STUCK)" ] \
	  || { echo "check-stil-mbist-bad: FAIL, wrong strobes ($${wrong:-none}), expected $(STIL_MBIST_STUCK)"; exit 1; }
	@echo "check-stil-mbist-bad: PASS, the stuck bit failed the strobes $(STIL_MBIST_STUCK)"

# Chain 5 is given a ScanLength of 480 in a copy of the procedures
check-stil-bad: stil
	@rm -rf $(CHECKS_DIR)/stil-$(STIL_GRADE)/bad && mkdir -p $(CHECKS_DIR)/stil-$(STIL_GRADE)/bad
	sed -f tests/cases/stil_scan_length.sed $(STIL_DIR)/limmat_dcs.stil > $(CHECKS_DIR)/stil-$(STIL_GRADE)/bad/limmat_dcs.stil
	@! cmp -s $(STIL_DIR)/limmat_dcs.stil $(CHECKS_DIR)/stil-$(STIL_GRADE)/bad/limmat_dcs.stil \
	  || { echo "check-stil-bad: FAIL, the sed script changed nothing"; exit 1; }
	@if ( set -o pipefail; timeout 5m tclsh scripts/stil_read.tcl $(CHECKS_DIR)/stil-$(STIL_GRADE)/bad/limmat_dcs.stil \
	    $(CHECKS_DIR)/stil-$(STIL_GRADE)/bad/vectors.txt $(SCAN_CHAIN_ORDER) | tee $(CHECKS_DIR)/stil-$(STIL_GRADE)/bad/read.log ); then \
	  echo "check-stil-bad: FAIL, the wrong chain length passed"; exit 1; fi
	@grep -qE "^stil_read: FAIL, chain5 ScanLength 470, but the chain order has [0-9]+ flops on chain 5$$" \
	  $(CHECKS_DIR)/stil-$(STIL_GRADE)/bad/read.log \
	  || { echo "check-stil-bad: FAIL, the run did not refuse the length of chain5"; exit 1; }
	@echo "check-stil-bad: PASS, the wrong chain length was refused"

# The three checks on the files of the 1 GHz grade
check-stil-1ghz:
	$(MAKE) --no-print-directory check-stil check-stil-ramseq check-stil-mbist STIL_GRADE=1ghz
