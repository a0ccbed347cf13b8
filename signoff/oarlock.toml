include = "signoff/oarlock.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/oarlock_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oarlock_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by location after global placement"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q", "u_bridge.ack_q", "u_csr.irq_q", "u_events.core_ready_q"]
reason = "four-phase request and acknowledge of the APB bridge, the interrupt level and the core's reset state, each a level held until the other side answers, through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.hold_write"]
reason = "held in pclk from the request until the acknowledge returns, and loaded into clk only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_hold", "u_bridge.err_hold"]
reason = "held in clk until the next request, and loaded into pclk only when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst.stage1", "u_core_rst.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through two clk flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_rst.stage1", "u_apb_rst.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through two pclk flops"
