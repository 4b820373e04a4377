# Limmat-DCS sign-off
# The release is the base after the metal-only ECO, checked against the RTL in rtl/.
include = ["signoff/limmat_dcs.limits.toml", "signoff/limmat_dcs.sources.toml", "signoff/limmat_dcs.common.toml"]
design = "design.json"

# Results at 256 destination slots: rtl/ synthesized, and the base's layout after the ECO
[vars]
synthesis = "build/flow/synth-256-rtl"
base = "build/flow/limmat_dcs/results/asap7/limmat_dcs/base"
layout = "build/eco/metal"

[files]
synth = "$synthesis/limmat_dcs.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The ECO changes metal and vias only
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the STATUS empty change is taken on spare cells of the signed-off base, by wiring alone"

# Hand-off views
# The committed views must equal those that make handoff builds from this layout.
[[rebuilt]]
committed = "views/limmat_dcs.lef"
built = "build/handoff/limmat_dcs.lef"

[[rebuilt]]
committed = "views/limmat_dcs_slow.lib"
built = "build/handoff/limmat_dcs_slow.lib"

[[rebuilt]]
committed = "views/limmat_dcs_fast.lib"
built = "build/handoff/limmat_dcs_fast.lib"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built = "build/handoff/sdc/*.sdc"

[[rebuilt]]
committed = "views/limmat_dcs.chains"
built = "build/handoff/limmat_dcs.chains"

[[rebuilt]]
committed = "views/stil/*.stil"
built = "build/handoff/stil/*.stil"

# The project's own checks, each against a planted fault
[[fault]]
name = "scan_chain_cut"
build = "sed -i -f tests/cases/scan_broken_chain.sed build/eco/metal/6_final.v"
command = "make --no-print-directory check-scan"
says = "check-scan: FAIL"
needs = ["build/eco/metal/6_final.v"]

[[fault]]
name = "mbist_stuck_cell"
build = "cp tests/cases/fakeram7_256x32_stuck.v models/fakeram7_256x32.v"
command = "make --no-print-directory check-mbist"
says = "check-mbist: FAIL"
needs = ["build/eco/metal/6_final.v"]

[[fault]]
name = "stil_mbist_stuck_cell"
build = "cp tests/cases/fakeram7_256x32_stuck.v models/fakeram7_256x32.v"
command = "make --no-print-directory check-stil-mbist"
says = "check-stil-mbist: FAIL"
needs = [
  "build/eco/metal/6_final.v",
  "build/flow/limmat_dcs/scan_chains.txt",
]

[[fault]]
name = "ramseq_read_stuck"
build = "cp tests/cases/fakeram7_256x32_read_stuck.v models/fakeram7_256x32.v"
command = "make --no-print-directory check-ramseq"
says = "check-ramseq: FAIL"
needs = ["build/eco/metal/6_final.v"]

[[fault]]
name = "eco_missing_instance"
build = "cp tests/cases/eco_missing_instance.eco eco/limmat_dcs.eco"
command = "make --no-print-directory eco"
says = "no instance"
needs = [
  "build/flow/limmat_dcs/results/asap7/limmat_dcs/base/5_2_route.odb",
  "build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.odb",
  "build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.def",
  "build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.v",
  "build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.spef",
  "build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.gds",
]

[[fault]]
name = "eco_metal_no_spare"
build = "cp tests/cases/eco_metal_xor.eco eco/status_empty.eco"
command = "make --no-print-directory eco-metal ECO_METAL_NAME=fault"
says = "the spares hold no cell of kind xor2"
needs = [
  "build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.odb",
  "build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.sdc",
]
