include = ["signoff/calvia_ppu.limits.toml", "signoff/coverage.toml", "signoff/layout.toml"]
design = "design.json"

# The 1.0 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
