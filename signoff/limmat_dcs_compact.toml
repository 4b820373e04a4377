# Limmat-DCS compact outline, sign-off at 850 MHz
# The same netlist and constraints as the released outline, laid out in the compact outline.
include = ["signoff/limmat_dcs_compact.limits.toml", "signoff/limmat_dcs_compact.sources.toml", "signoff/limmat_dcs.common.toml"]
design = "design.json"

[vars]
grade = "850mhz"
outline = "compact"
synthesis = "build/flow/synth-256"
work = "build/flow/limmat_dcs_compact"
layout = "build/flow/limmat_dcs_compact/results/asap7/limmat_dcs/base"
handoff = "build/handoff-compact"
views = "views/compact"
