include = ["signoff/calvia_ppu.limits.toml", "signoff/coverage.toml"]
design = "design.json"

[files]
synth = "build/calvia_ppu/synth.v"
odb = "build/calvia_ppu/6_final.odb"
gds = "build/calvia_ppu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit SRAM, typical view only
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

# Scan shift budgets, which the specification sets at half the 10 ns shift
# period for the tester on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
