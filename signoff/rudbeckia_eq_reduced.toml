# the revision that gives up a strip along the north edge, from the same netlist
include = ["signoff/rudbeckia_eq.limits.toml", "signoff/rudbeckia_eq.common.toml",
  "signoff/rudbeckia_eq_reduced.power.toml"]
name = "rudbeckia_eq-reduced"

[vars]
variant = "reduced"
