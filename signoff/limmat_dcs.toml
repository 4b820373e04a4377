# Limmat-DCS sign-off at 850 MHz
# The layout is built for the 1 GHz grade and signed off at both grades.
include = ["signoff/limmat_dcs.limits.toml", "signoff/limmat_dcs.sources.toml", "signoff/limmat_dcs.common.toml"]
design = "design.json"

[vars]
grade = "850mhz"
