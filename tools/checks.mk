# Tool commands of the test-mode and target checks

POPPY ?= poppy

# Four-state simulation of a testbench, without timing
# $(1) file list, $(2) top, $(3) log, $(4) further arguments and plusargs
# The run's lines are shown as they come; the simulator exits 1 on $error or a failed assertion.
define simulate_cmd
( set -o pipefail; timeout 20m $(POPPY) sim -f $(abspath $(1)) --top $(2) -nospecify \
  --threads $(THREADS) --seed 1 $(4) 2>&1 | tee $(3) )
endef

# One check script in the flow's settings, showing its own lines as they come
# $(1) script, $(2) log, $(3) further settings, $(4) prefix of the script's lines
define layout_check_live
( set -o pipefail; . $(OBJECTS)/vars.sh && $(3) timeout 30m $(LAYPNR) -threads $(THREADS) -exit $(1) 2>&1 \
  | tee $(2) | grep --line-buffered "^$(4)" )
endef
