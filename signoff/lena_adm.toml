include = ["signoff/lena_adm.limits.toml", "signoff/lena_adm.shared.toml"]
design = "design.json"
patience = 8

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# modes: one SDC, which reads SIGNOFF_MODE and the grade's core period; func first, as the main mode
[[mode]]
name = "func"
sdc = ["constraints/lena_adm.sdc"]
vars = { CORE_PERIOD = "7.518" }

[[mode]]
name = "shift"
sdc = ["constraints/lena_adm.sdc"]
vars = { CORE_PERIOD = "7.518" }
