include = ["signoff/rudbeckia_eq.limits.toml", "signoff/rudbeckia_eq.common.toml",
  "signoff/rudbeckia_eq.power.toml"]

[vars]
variant = "base"
