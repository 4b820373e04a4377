# Limmat-DCS sign-off at the 1 GHz speed grade
# The same layout and hand-off as at 850 MHz, against the grade's limits and constraints.
include = ["signoff/limmat_dcs_1ghz.limits.toml", "signoff/limmat_dcs.sources.toml", "signoff/limmat_dcs.common.toml"]
design = "designs/limmat_dcs_1ghz.json"

[vars]
grade = "1ghz"
outline = "full"
synthesis = "build/flow/synth-256"
work = "build/flow/limmat_dcs"
layout = "build/flow/limmat_dcs/results/asap7/limmat_dcs/base"
handoff = "build/handoff"
views = "views"
