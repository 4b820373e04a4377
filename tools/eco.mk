# Tool commands of the ECO stage

# Equivalence of an ECO netlist with the frozen one
# $(1) work folder, $(2) frozen netlist, $(3) ECO netlist
# A timing ECO keeps every register, so the two netlists are compared register by register
# (strict mode) with no input held and no port taken off. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with its inputs one
# level down.
define eco_equivalence_cmd
rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/frozen.v && cp $(3) $(1)/in/eco.v && \
( cd $(1) && timeout 30m $(EQCHECK) in/frozen.v in/eco.v --top limmat_dcs --paired \
  $(foreach f,$(EQCHECK_LIB_FILES),--lib $(f)) --threads $(THREADS) --wall 1500 \
  --report report.json --log eqcheck.log > eqcheck.out 2>&1; \
  status=$$?; grep -v "^generated-by" eqcheck.out | sed '/^$$/d'; exit $$status )
endef

# Read the verdict of an equivalence run
# $(1) work folder
eco_equivalence_proved = grep -q "^EQUIVALENT" $(1)/eqcheck.out
eco_equivalence_refuted = grep -q "^NOT-EQUIVALENT" $(1)/eqcheck.out

# Registers and outputs that an equivalence run found different, one a line
# $(1) work folder
eco_equivalence_points = sed -n 's/^ *diagnosis (unchecked): points that differ[^:]*: //p' $(1)/eqcheck.out \
	| tr ',' '\n' | sed 's/^ *//; s/:[a-z]*$$//' | sed '/^$$/d'
