# The layout and its views, constraints and crossings, the same at both
# speed grades

[files]
synth = "build/calvia_ppu/synth.v"
odb = "build/calvia_ppu/6_final.odb"
gds = "build/calvia_ppu/6_final.gds"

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

# Scan ports in the functional mode, where scan enable is held low: the
# constraints keep half a period each way, as in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Hand-off views committed under views/
[[rebuilt]]
committed = "views/calvia_ppu.lef"
built = "build/calvia_ppu/views/calvia_ppu.lef"

[[rebuilt]]
committed = "views/calvia_ppu_*.lib"
built = "build/calvia_ppu/views/calvia_ppu_*.lib"

# Register port handshake between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_regbank.done_level"]
reason = "request and done levels of the four-phase handshake, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.req_addr", "u_cfg_port.req_wdata", "u_cfg_port.req_we"]
reason = "held in the cfg front end from before the request level rises until the synchronized done level falls, and read by the core only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.rdata_hold"]
to = ["u_cfg_port.reg_rdata"]
reason = "held by the core from before its done level rises, and loaded into reg_rdata only on the synchronized done"

# Resets, asserted asynchronously and released through their own domain's
# synchronizer; scan mode takes both from the pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.sync_stages"]
modes = ["func"]
reason = "core reset pin, released through the two-flop reset synchronizer of core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.sync_stages"]
modes = ["func"]
reason = "register port reset pin, released through the two-flop reset synchronizer of cfg_clk"
