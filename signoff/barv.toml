include = "signoff/barv.limits.toml"
design = "design.json"

# The flat block has about 140,000 routed nets, so every tool of the run gets three times its
# usual time-out.
patience = 3

# cfg_clk is divided by two from core_clk outside the block and keeps its phase.
related_clocks = [["core_clk", "cfg_clk"]]

# The hand-off set is "final"; -D stem=12_finish judges the routed database ahead of the ECO.
[vars]
stem = "final"

[files]
synth = "build/barv/synth.v"
odb = "build/barv/$stem.odb"
gds = "build/barv/$stem.gds"

# Chip integration works from the committed pin order. The pins stage places every pin from the
# outline and the port list alone, so each routed database must give the same table.
[[rebuilt]]
committed = "doc/pin_order.txt"
built = "build/barv/$stem.pins.txt"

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

# The scan ports that the stitch stage drives have the same budgets as the other test pins
# (sign-off run 016 failed its sdc group for want of these entries).
[[timing.port]]
name = "scan_*"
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

[[timing.port]]
name = "scan_*"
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

# The scan stitching puts a lockup latch where a chain passes from core_clk to cfg_clk flops.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) of the scan chains at the change from core_clk to cfg_clk flops"

[[allow]]
what = "constant_output"
names = [
  "axi_bresp[0]", "axi_rresp[0]", "lane_req_data[1]", "lane_req_data[2]",
  "lane_req_data[22]", "lane_req_data[23]", "lane_req_data[24]", "lane_req_data[25]",
  "lane_req_data[26]", "lane_req_data[27]", "lane_req_data[28]", "lane_req_data[29]",
  "lane_req_data[30]", "lane_req_data[31]", "lane_req_data[129]", "lane_req_data[130]",
  "lane_req_data[150]", "lane_req_data[151]", "lane_req_data[152]", "lane_req_data[153]",
  "lane_req_data[154]", "lane_req_data[155]", "lane_req_data[156]", "lane_req_data[157]",
  "lane_req_data[158]", "lane_req_data[159]", "lane_req_data[257]", "lane_req_data[258]",
  "lane_req_data[278]", "lane_req_data[279]", "lane_req_data[280]", "lane_req_data[281]",
  "lane_req_data[282]", "lane_req_data[283]", "lane_req_data[284]", "lane_req_data[285]",
  "lane_req_data[286]", "lane_req_data[287]", "lane_req_data[385]", "lane_req_data[386]",
  "lane_req_data[406]", "lane_req_data[407]", "lane_req_data[408]", "lane_req_data[409]",
  "lane_req_data[410]", "lane_req_data[411]", "lane_req_data[412]", "lane_req_data[413]",
  "lane_req_data[414]", "lane_req_data[415]",
]
reason = "the interface gives these bits as zero: responses are OKAY or SLVERR only, and a lane request's bits 2:1 and 31:22 are zero"

[[allow]]
what = "unread_input"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
  "axi_arprot", "axi_awprot", "axi_wstrb", "lane_cpl_data[64]",
  "lane_cpl_data[65]", "lane_cpl_data[66]", "lane_cpl_data[67]", "lane_cpl_data[68]",
  "lane_cpl_data[69]", "lane_cpl_data[70]", "lane_cpl_data[71]", "lane_cpl_data[72]",
  "lane_cpl_data[73]", "lane_cpl_data[74]", "lane_cpl_data[75]", "lane_cpl_data[76]",
  "lane_cpl_data[77]", "lane_cpl_data[78]", "lane_cpl_data[79]", "lane_cpl_data[91]",
  "lane_cpl_data[92]", "lane_cpl_data[93]", "lane_cpl_data[94]", "lane_cpl_data[95]",
  "lane_cpl_data[160]", "lane_cpl_data[161]", "lane_cpl_data[162]", "lane_cpl_data[163]",
  "lane_cpl_data[164]", "lane_cpl_data[165]", "lane_cpl_data[166]", "lane_cpl_data[167]",
  "lane_cpl_data[168]", "lane_cpl_data[169]", "lane_cpl_data[170]", "lane_cpl_data[171]",
  "lane_cpl_data[172]", "lane_cpl_data[173]", "lane_cpl_data[174]", "lane_cpl_data[175]",
  "lane_cpl_data[187]", "lane_cpl_data[188]", "lane_cpl_data[189]", "lane_cpl_data[190]",
  "lane_cpl_data[191]", "lane_cpl_data[256]", "lane_cpl_data[257]", "lane_cpl_data[258]",
  "lane_cpl_data[259]", "lane_cpl_data[260]", "lane_cpl_data[261]", "lane_cpl_data[262]",
  "lane_cpl_data[263]", "lane_cpl_data[264]", "lane_cpl_data[265]", "lane_cpl_data[266]",
  "lane_cpl_data[267]", "lane_cpl_data[268]", "lane_cpl_data[269]", "lane_cpl_data[270]",
  "lane_cpl_data[271]", "lane_cpl_data[283]", "lane_cpl_data[284]", "lane_cpl_data[285]",
  "lane_cpl_data[286]", "lane_cpl_data[287]", "lane_cpl_data[352]", "lane_cpl_data[353]",
  "lane_cpl_data[354]", "lane_cpl_data[355]", "lane_cpl_data[356]", "lane_cpl_data[357]",
  "lane_cpl_data[358]", "lane_cpl_data[359]", "lane_cpl_data[360]", "lane_cpl_data[361]",
  "lane_cpl_data[362]", "lane_cpl_data[363]", "lane_cpl_data[364]", "lane_cpl_data[365]",
  "lane_cpl_data[366]", "lane_cpl_data[367]", "lane_cpl_data[379]", "lane_cpl_data[380]",
  "lane_cpl_data[381]", "lane_cpl_data[382]", "lane_cpl_data[383]",
]
reason = "the interface ignores these: registers take whole words (address bits 1:0 and the write strobes), the protection bits, and a lane completion's requester ID (79:64) and reserved bits (95:91)"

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

# design.json holds the twelve runs that the bench allows, so a second set of stuck macros runs
# here. It proves the comparators of the hosts 4 to 7 controller, and the coverage and mutant
# checks run it, while the bench and gate-level checks do not.
[[extra_bench]]
top = "barv_tb"
files = ["tb/barv_ref_pkg.sv", "tb/barv_tb.sv"]
plusargs = ["+test=mbist +stuck_macro=u_host6.u_page_table,u_lane1.u_replay_queue,u_lane3.u_tag_table"]
