include = "signoff/sjf_slice.limits.toml"
design = "designs/sjf_slice.json"
patience = 3

[files]
synth = "build/slice/results/asap7/sjf_slice/base/1_2_yosys.v"
odb = "build/slice/results/asap7/sjf_slice/base/6_final.odb"
gds = "build/slice/results/asap7/sjf_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the top's memory, which the bench builds around the slice
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sjf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sjf_slice.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset is synchronous to ring_clk at the slice pin; it clears only ring-domain registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_port.*", "u_overflow_sync.*"]
reason = "test request and acknowledge levels and the overflow flag cross through two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# port budgets of the slice, derived in the plan's Budgets section
[[timing.port]]
name = ["req_*", "rsp_*", "test_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["ring_*", "scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
