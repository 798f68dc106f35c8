include = ["signoff/lena_adm_155.limits.toml", "signoff/lena_adm.shared.toml"]
design = "design_155.json"
patience = 8

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# modes: one SDC, which reads SIGNOFF_MODE and the grade's core period; func first, as the main mode
[[mode]]
name = "func"
sdc = ["constraints/lena_adm.sdc"]
vars = { CORE_PERIOD = "6.430" }

[[mode]]
name = "shift"
sdc = ["constraints/lena_adm.sdc"]
vars = { CORE_PERIOD = "6.430" }
