# Limmat-DCS sign-off at 850 MHz
# The layout is built for the 1 GHz grade and signed off at both grades.
include = ["signoff/limmat_dcs.limits.toml", "signoff/limmat_dcs.sources.toml", "signoff/limmat_dcs.common.toml"]
design = "design.json"

[vars]
grade = "850mhz"
outline = "full"
synthesis = "build/flow/synth-256"
work = "build/flow/limmat_dcs"
layout = "build/flow/limmat_dcs/results/asap7/limmat_dcs/base"
handoff = "build/handoff"
views = "views"
