# Limmat-DCS sign-off at the 1 GHz speed grade
# The same layout and hand-off as at 850 MHz, against the grade's limits and constraints.
include = ["signoff/limmat_dcs_1ghz.limits.toml", "signoff/limmat_dcs.sources.toml", "signoff/limmat_dcs.common.toml"]
design = "designs/limmat_dcs_1ghz.json"

[vars]
grade = "1ghz"
