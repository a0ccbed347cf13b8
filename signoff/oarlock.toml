include = "signoff/oarlock.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# DIRECTED BENCHES
# Eight queues parsed in step with one met wait each, the rate and every operation checked. The groups run
# holds several entries in staging's write buffer and writes them out of order, and the retries runs fill it
# behind parses retried in one bank while some queues wait on entries still in the buffer.
[[extra_bench]]
top = "tb_fetch_step"
files = ["tb/oarlock_model.sv", "tests/tb_fetch_step.sv"]
plusargs = ["+case=streams", "+case=groups", "+case=retries", "+case=retries +read_latency=24 +seed=2"]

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arsize*", "axi_arburst*", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "every read is 16-byte aligned, of arsize 4, INCR, and at most four beats (doc/interface.rst, AXI read master)"

[[allow]]
what = "constant_output"
names = ["disp_cmd[28]", "disp_cmd[29]", "disp_cmd[30]", "disp_cmd[31]", "disp_cmd[156]", "disp_cmd[157]", "disp_cmd[158]", "disp_cmd[159]", "disp_cmd[284]", "disp_cmd[285]", "disp_cmd[286]", "disp_cmd[287]", "disp_cmd[412]", "disp_cmd[413]", "disp_cmd[414]", "disp_cmd[415]", "disp_cmd[540]", "disp_cmd[541]", "disp_cmd[542]", "disp_cmd[543]", "disp_cmd[668]", "disp_cmd[669]", "disp_cmd[670]", "disp_cmd[671]", "disp_cmd[796]", "disp_cmd[797]", "disp_cmd[798]", "disp_cmd[799]", "disp_cmd[924]", "disp_cmd[925]", "disp_cmd[926]", "disp_cmd[927]"]
reason = "bits 31:28 of each engine's operation are 0 by definition (doc/interface.rst, operation format)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]"]
reason = "burst lengths are counted by the read master itself, and only rresp[1] (SLVERR, DECERR) marks an error"
