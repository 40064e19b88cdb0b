include = "signoff/tcu.limits.toml"
design = "design.json"
patience = 3

# Stage whose database is judged, the route fix's unless given with -D
[vars]
final = "9_route_fix"

[files]
synth = "build/tcu/1_synth.v"
odb = "build/tcu/$final.odb"
gds = "build/tcu/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into nine chains in the layout"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned and every register is 16 bits wide or less, so the low address bits and the upper write data are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["apb_request", "apb_acknowledge"]
reason = "request and acknowledge of the APB bridge's four-phase handshake between pclk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through the pclk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["apb_request_addr", "apb_request_write", "apb_request_wdata"]
reason = "held in the pclk domain while the request is raised, and used in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["apb_response_rdata", "apb_response_error"]
reason = "held in the clk domain while the acknowledge is raised, and loaded into the APB outputs only after the synchronized acknowledge"

# Hand-off views, committed under handoff/ and written by make handoff
[[rebuilt]]
committed = "handoff/tcu.lef"
built = "build/handoff/tcu.lef"

[[rebuilt]]
committed = "handoff/tcu_*.lib"
built = "build/handoff/tcu_*.lib"
