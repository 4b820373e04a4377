# Tool commands

GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck
THREADS  ?= 4
KIT_DIR  ?= $(FLOW_HOME)/platforms/asap7

# Synthesis
# $(1) result folder, $(2) destination slots, $(3) RTL files
define synth_cmd
	PLATFORM_DIR=$(KIT_DIR) SPEED_GRADE=$(LAYOUT_GRADE) timeout 30m $(GATESYN) tools/synth.tcl $(abspath $(1)) $(2) \
	  $(abspath $(SYNTH_SDC)) /opt/signoff $(abspath $(3)) > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(1)/synth.log
	! grep -E "SDC-002.*(nothing is named|names nothing)" $(1)/synth.log
endef

# Layout flow on the router's command line and Tcl
# The flow's stage goals of one call must run in order, so the call takes no jobs from a
# make that builds the two outlines side by side.
# The platform sets DONT_USE_CELLS itself, so the list is given on make's command line.
# The platform bars every fractional-drive cell (*xp*). The list below bars them by family and
# leaves out the HB delay cells, so that hold repair pads with one delay cell where it would
# otherwise string several BUFx2.
FLOW_DONT_USE = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* \
	NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* OAI*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* \
	SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*
ORFS = timeout 3h $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT)) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) SPEED_GRADE=$(LAYOUT_GRADE) OUTLINE=$(OUTLINE) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) FLOW_SDC_FILE=$(abspath $(FLOW_SDC)) \
	SCAN_CHAIN_FILE=$(abspath $(LAYOUT)/scan_chains.txt)

# One script in the flow's settings, with a time limit
# $(1) script, $(2) log, $(3) further settings
define layout_run
	. $(OBJECTS)/vars.sh && $(3) timeout 30m $(LAYPNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -5 $(2); exit 1; }
endef

# One check script in the flow's settings, printing its own lines on a failure too
# $(1) script, $(2) log, $(3) further settings, $(4) prefix of the script's lines
define layout_check
	. $(OBJECTS)/vars.sh && $(3) timeout 30m $(LAYPNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1; \
	  status=$$?; grep "^$(4)" $(2); exit $$status
endef

# Fail on constraints that match nothing, as the router's timer reports them
define sdc_match_check
	@if grep -E "STA-03(49|5[0-9]|6[0-9])|STA-047[0-9]|not found|does nothing" $(1); then \
	  echo "ci_check: FAIL constraints that match nothing"; exit 1; fi
	@echo "ci_check: every constraint matches"
endef

# Equivalence of the placed netlist with the RTL
# $(1) work folder, $(2) netlist, $(3) RTL files, $(4) synthesis folder
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down.
define equivalence_cmd
	rm -rf $(1) && mkdir -p $(1)/in
	PLATFORM_DIR=$(KIT_DIR) timeout 20m $(GATESYN) ref --top limmat_dcs -G DEST_SLOTS=$(DEST_SLOTS) \
	  $(foreach f,$(EQCHECK_LIB_FILES),--lib $(f)) \
	  --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/ref.found $(abspath $(3)) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	perl -0777 -pe 's/\boutput(\s*\[15:0\]\s*scan_out\s*;)/wire$$1/; s/(module limmat_dcs\s*\(.*?)\s*,?\s*\bscan_out\b\s*(,?)/$$1$$2/s' \
	  $(2) > $(1)/in/net.v
	cp -r $(4)/stages $(1)/in/stages
	sed -e 's|@LIBS@|$(EQCHECK_LIBS)|' tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && timeout 50m $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; exit $$status
endef
EQCHECK_LIB_FILES = $(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)) \
	$(foreach m,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(KIT_DIR)/lib/NLDM/$(m).lib)
EQCHECK_LIBS = $(subst $(eval) ,$(comma) ,$(foreach f,$(EQCHECK_LIB_FILES),'$(f)'))
comma := ,

# Fail on overflow of the stage's last global route
# The router goes on past overflow on edges that still have free tracks, and says so only.
# The stage ends with a full global route, and only what follows its line counts.
define grt_overflow_check
	@grep -q "^grt_report: full global route" $(1) || { echo "grt: FAIL the full global route did not run"; exit 1; }
	@if sed -n '/^grt_report: full global route/,$$p' $(1) | grep -E "GRT-9010|GRT-0116"; then \
	  echo "grt: FAIL global route overflow"; exit 1; fi
	@echo "grt: no global route overflow"
endef
