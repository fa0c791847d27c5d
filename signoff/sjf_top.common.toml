design = "designs/sjf_top.json"
patience = 4

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "sjf_slice"
lef = "build/slice/views/sjf_slice.lef"
gds = "build/slice/views/sjf_slice.gds"
lib = { slow = "build/slice/views/sjf_slice_slow.lib", typical = "build/slice/views/sjf_slice_typ.lib", fast = "build/slice/views/sjf_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sjf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sjf_top.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released by its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_reset_sync.rst_n"]
to = ["u_test_port.u_core_reset_sync.first_q"]
reason = "the synchronized core reset reaches the ring side of the top's test handshake through a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "other"
from = ["u_reset.g_slice*.u_core.rst_n"]
to = ["u_slice_*.rst_n"]
reason = "each slice takes its own synchronized core reset on clk, and inside the slice it reaches ring_clk only through the slice's own two-flop synchronizer, which the slice's sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_port.request_q", "u_test_port.acknowledge_q", "u_merge.tag_error", "u_test_control.idle"]
reason = "the test request and acknowledge levels, the tag error flag and the idle flag cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_test_port.result_*"]
reason = "the test result is held from before the acknowledge rises until the next request, and the ring side captures it only once the synchronized acknowledge is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
