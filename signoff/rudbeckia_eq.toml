include = ["signoff/rudbeckia_eq.limits.toml", "signoff/rudbeckia_eq.common.toml",
  "signoff/rudbeckia_eq.power.toml"]

[vars]
# the signed-off database, after the last ECO round (FINAL_VARIANT in the Makefile); the flow's
# own runs name each stage's variant with -D variant=...
variant = "base_eco2"

# views that the top level takes from the checkout, written by make handoff
[[rebuilt]]
committed = "views/rudbeckia_eq/rudbeckia_eq.lef"
built = "build/handoff/rudbeckia_eq/rudbeckia_eq.lef"

[[rebuilt]]
committed = "views/rudbeckia_eq/*.lib"
built = "build/handoff/rudbeckia_eq/*.lib"
