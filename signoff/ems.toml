include = "signoff/ems.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/ems/synth.v"
odb = "build/flow/ems/final.odb"
gds = "build/flow/ems/final.gds"

[[mode]]
name = "func"
sdc = ["flow/ems.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ems_shift.sdc"]

[platform]
lef = ["build/platform/asap7_7m/tech.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeram7_256x34"
model = ["model/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["mrst_n", "rrst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their own domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["mrst_n", "rrst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the pins drive the resets directly during test"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.rclk_pending_q"]
reason = "the registered register-port request, held until acknowledged, is the only rclk signal that is synchronized into mclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.mclk_ack_q"]
reason = "the mclk acknowledge returns to rclk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_mreset.hold2"]
reason = "the rclk side holds a synchronized copy of the mclk reset and withholds reg_ack while it is set"

[[crossing]]
scheme = "qualified"
from = ["u_registers.rclk_addr_q", "u_registers.rclk_write_q", "u_registers.rclk_wdata_q"]
reason = "held stable by the four-phase protocol while the request is high, captured in mclk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.mclk_rdata_q"]
reason = "held stable by the mclk side while its acknowledge is high, captured in rclk on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and scan_mode low"

# ports that the specification's budgets leave to the project
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
