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
