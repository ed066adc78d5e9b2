include = ["signoff/calvia_ppu_1050.limits.toml", "signoff/coverage.toml", "signoff/layout.toml"]
design = "design_1050.json"

# The 1,050 MHz grade, at which the layout is closed
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
