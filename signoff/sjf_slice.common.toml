design = "designs/sjf_slice.json"
patience = 3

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

# port 1 carries probes only
[[allow]]
what = "unread_input"
names = ["req_data[158]", "req_data[159]", "req_data[160]", "req_data[161]", "req_data[162]", "req_data[163]", "req_data[164]", "req_data[165]", "req_data[166]", "req_data[167]", "req_data[168]", "req_data[169]", "req_data[170]", "req_data[171]", "req_data[172]", "req_data[173]", "req_data[174]", "req_data[175]", "req_data[176]", "req_data[177]", "req_data[178]", "req_data[179]", "req_data[180]", "req_data[181]", "req_data[182]", "req_data[183]", "req_data[184]", "req_data[185]", "req_data[186]", "req_data[187]", "req_data[188]", "req_data[189]"]
reason = "bits 72 to 41 of a port 1 request are the build row of an insert, and port 1 treats every request as a probe"

[[allow]]
what = "constant_output"
names = ["rsp_data[53]"]
reason = "bit 10 of a port 1 response is the dropped flag of an insert, and port 1 carries no inserts"

# directed cases at the slice's own pins
[[extra_bench]]
top = "sjf_slice_cases_tb"
files = ["tb/sjf_fault_pkg.sv", "tb/sjf_ref_pkg.sv", "tb/sjf_slice_cases_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "sjf_slice_latency_tb"
files = ["tb/sjf_fault_pkg.sv", "tb/sjf_ref_pkg.sv", "tb/sjf_slice_latency_tb.sv"]
plusargs = ["+seed=1"]

[[mode]]
name = "func"
sdc = ["constraints/sjf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sjf_slice.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_test_port.u_core_reset_sync.first_q"]
modes = ["func"]
reason = "the core reset, synchronous to clk at the slice pin, reaches the ring side of the test handshake through a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_port.request_q", "u_test_port.acknowledge_q", "u_insert.overflow"]
reason = "the test request and acknowledge levels and the overflow flag cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_test_port.result_*"]
reason = "the test result is held from before the acknowledge rises until the next request, and the ring side captures it only once the synchronized acknowledge is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# port budgets of the slice, derived in the plan's Budgets section
[[timing.port]]
name = ["req_data*", "rsp_data*"]
modes = ["func"]
input_ns = [-0.02, 0.5]
output_ns = [-0.02, 0.5]

[[timing.port]]
name = ["req_valid*", "rsp_ready*", "test_grant"]
modes = ["func"]
input_ns = [-0.005, 0.5]

[[timing.port]]
name = ["test_req"]
modes = ["func"]
output_ns = [0.0, 0.52]

[[timing.port]]
name = ["req_*", "rsp_*", "test_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["ring_*", "scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.65]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.02, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
