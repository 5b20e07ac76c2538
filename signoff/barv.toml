include = "signoff/barv.limits.toml"
design = "design.json"

# cfg_clk is divided by two from core_clk outside the block and keeps its phase.
related_clocks = [["core_clk", "cfg_clk"]]

# The hand-off set is "final"; -D stem=12_finish judges the routed database ahead of the ECO.
[vars]
stem = "final"

[files]
synth = "build/barv/synth.v"
odb = "build/barv/$stem.odb"
gds = "build/barv/$stem.gds"

[[mode]]
name = "func"
sdc = ["constraints/barv.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/barv.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barv.sdc"]

# The specification gives the test pins no budget. The SDC gives the switch's test access logic
# half of the core_clk cycle on either side of them.
[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4717]
output_ns = [0.0, 0.4717]

# Scan shift runs both clocks at 10 ns. The functional ports keep their own budgets there, and
# the test pins keep half of the cycle.
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

[[timing.port]]
name = "mbist_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched after synthesis, on the placed database"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"
