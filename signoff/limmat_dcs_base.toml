# Limmat-DCS sign-off of the base
# The base is the RTL of release 1.1 (base/rtl) laid out with spare cells. Its routed database
# is the start of the metal-only ECO that the release is signed off on.
include = ["signoff/limmat_dcs.limits.toml", "signoff/limmat_dcs.sources.toml", "signoff/limmat_dcs.common.toml"]
design = "base/design.json"

# Flow results at 256 destination slots
[vars]
synthesis = "build/flow/synth-256"
layout = "build/flow/limmat_dcs/results/asap7/limmat_dcs/base"

[files]
synth = "$synthesis/limmat_dcs.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The project's own checks on the base's netlist, each against a planted fault
[[fault]]
name = "scan_chain_cut"
build = "sed -i -f tests/cases/scan_broken_chain.sed build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.v"
command = "make --no-print-directory check-scan NETLIST=build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.v"
says = "check-scan: FAIL"
needs = ["build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.v"]

[[fault]]
name = "mbist_stuck_cell"
build = "cp tests/cases/fakeram7_256x32_stuck.v models/fakeram7_256x32.v"
command = "make --no-print-directory check-mbist NETLIST=build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.v"
says = "check-mbist: FAIL"
needs = ["build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.v"]

[[fault]]
name = "stil_mbist_stuck_cell"
build = "cp tests/cases/fakeram7_256x32_stuck.v models/fakeram7_256x32.v"
command = "make --no-print-directory check-stil-mbist NETLIST=build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.v STIL_DIR=build/checks/base-stil"
says = "check-stil-mbist: FAIL"
needs = [
  "build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.v",
  "build/flow/limmat_dcs/scan_chains.txt",
]

[[fault]]
name = "ramseq_read_stuck"
build = "cp tests/cases/fakeram7_256x32_read_stuck.v models/fakeram7_256x32.v"
command = "make --no-print-directory check-ramseq NETLIST=build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.v"
says = "check-ramseq: FAIL"
needs = ["build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.v"]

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
