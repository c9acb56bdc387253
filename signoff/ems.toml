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

# Line-buffer macro reads are counted by a module bound into the 64x256
# macro, which the bench of record may not reach into. The bench of record
# also holds the twelve runs that sign-off allows, so the directed runs of
# the chain walker's bounds, the scrub's order, the pool and poison order
# run here too.
[[extra_bench]]
top = "ems_tb"
files = ["tb/ems_ref_pkg.sv", "tb/ems_mesh_agent.sv", "tb/ems_reg_driver.sv", "tb/ems_sched_model.sv", "tb/ems_line_reads.sv", "tb/ems_tb.sv"]
plusargs = ["+test=line_reads +seed=1", "+test=walker_wait_burst +seed=1", "+test=walker_forward_burst +seed=1", "+test=walker_fill_burst +seed=1", "+test=wake_pairs +seed=1", "+test=scrub_retry_room +seed=1", "+test=scrub_order +seed=1 +batches=8", "+test=bad_pool_line +seed=1", "+test=poison_order +seed=1", "+test=walker_forward_hold +seed=1", "+test=woken_credit_wait +seed=1", "+test=scrub_cancel_gap +seed=1"]
timescale = "1ns/1ps"

# The first entry holds the twelve runs that sign-off allows, so the later
# directed runs go in a second entry of the same bench.
[[extra_bench]]
top = "ems_tb"
files = ["tb/ems_ref_pkg.sv", "tb/ems_mesh_agent.sv", "tb/ems_reg_driver.sv", "tb/ems_sched_model.sv", "tb/ems_line_reads.sv", "tb/ems_tb.sv"]
plusargs = ["+test=scrub_beats +seed=1", "+test=evict_refusal +seed=1", "+test=append_poison +seed=1", "+test=evict_every_entry +seed=1", "+test=walker_hold_credit +seed=1", "+test=pool_fill +seed=1", "+test=walker_hold_credit +seed=1 +chain=118 +count=4", "+test=walker_hold_credit +seed=1 +chain=127 +count=15", "+test=walker_hold_room +seed=1 +chain=60 +count=4", "+test=walker_hold_room +seed=1 +chain=67 +count=15", "+test=walker_hold_entries +seed=1", "+test=refusal_parked_reads +seed=1"]
timescale = "1ns/1ps"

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
from = ["u_registers.rclk_pending_q_reg"]
reason = "the registered register-port request, held until acknowledged, is the only rclk signal that is synchronized into mclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.mclk_ack_q_reg"]
reason = "the mclk acknowledge returns to rclk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["mreset_reg"]
reason = "the rclk side holds a synchronized copy of the mclk reset and withholds reg_ack while it is set"

[[crossing]]
scheme = "qualified"
from = ["u_registers.rclk_addr_q[*]_reg", "u_registers.rclk_write_q_reg", "u_registers.rclk_wdata_q[*]_reg"]
reason = "held stable by the four-phase protocol while the request is high, captured in mclk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.mclk_rdata_q[*]_reg"]
reason = "held stable by the mclk side while its acknowledge is high, captured in rclk on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become their scan twins before placement and the 16 chains are stitched after it; functional mode holds scan_en and scan_mode low"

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

[[allow]]
what = "constant_output"
names = ["swb_data[528]", "swb_data[529]", "swb_data[530]", "swb_data[531]", "swb_data[532]", "swb_data[533]", "swb_data[534]", "swb_data[535]", "swb_data[536]", "swb_data[537]", "swb_data[538]", "swb_data[539]", "swb_data[540]", "swb_data[541]", "swb_data[542]", "swb_data[543]", "swb_data[544]", "swb_data[545]", "swb_data[546]", "swb_data[547]", "swb_data[548]", "swb_data[549]", "swb_data[550]", "swb_data[551]", "swb_data[552]", "swb_data[553]", "swb_data[554]", "swb_data[555]", "swb_data[556]", "swb_data[557]", "swb_data[558]", "swb_data[559]", "swb_data[560]", "swb_data[561]", "swb_data[562]", "swb_data[563]", "swb_data[564]", "swb_data[565]", "swb_data[592]", "swb_data[593]", "swb_data[594]", "swb_data[595]", "swb_data[596]", "swb_data[597]", "swb_data[598]", "swb_data[599]", "swb_data[600]", "swb_data[601]", "swb_data[602]", "swb_data[603]", "swb_data[604]", "swb_data[605]", "swb_data[606]", "swb_data[607]", "swb_data[608]", "swb_data[609]", "swb_data[610]", "swb_data[611]", "swb_data[612]", "swb_data[613]", "swb_data[614]", "swb_data[615]", "swb_data[616]", "swb_data[617]", "swb_data[618]", "swb_data[619]", "swb_data[620]", "swb_data[621]", "swb_data[622]", "swb_data[623]", "swb_data[624]", "swb_data[625]", "swb_data[626]", "swb_data[627]", "swb_data[628]", "swb_data[629]"]
reason = "the reserved side-band bits of each write-beat codeword are written as zero, as the beat format requires"

[[allow]]
what = "unread_input"
names = ["mreq_data[137]", "mreq_data[138]", "mreq_data[139]", "mreq_data[140]", "mreq_data[141]", "mreq_data[142]", "mreq_data[143]"]
reason = "reserved request bits, ignored by the specification"

[[allow]]
what = "constant_output"
names = ["mrsp_data[95]"]
reason = "the top status bit is zero for every status code the interface defines"
