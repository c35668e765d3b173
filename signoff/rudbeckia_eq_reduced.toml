# the revision that gives up a strip along the north edge, from the same netlist
include = ["signoff/rudbeckia_eq.limits.toml", "signoff/rudbeckia_eq.common.toml",
  "signoff/rudbeckia_eq_reduced.power.toml"]
name = "rudbeckia_eq-reduced"

[vars]
# the signed-off database, after the last ECO round (FINAL_VARIANT in the Makefile); the flow's
# own runs name each stage's variant with -D variant=...
variant = "reduced_eco2"

# views that the top level takes from the checkout, written by make handoff
[[rebuilt]]
committed = "views/rudbeckia_eq-reduced/rudbeckia_eq.lef"
built = "build/handoff/rudbeckia_eq-reduced/rudbeckia_eq.lef"

[[rebuilt]]
committed = "views/rudbeckia_eq-reduced/*.lib"
built = "build/handoff/rudbeckia_eq-reduced/*.lib"
