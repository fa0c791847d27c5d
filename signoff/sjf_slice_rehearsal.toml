include = ["signoff/sjf_slice.limits.toml", "signoff/sjf_slice.common.toml"]
name = "sjf_slice-rehearsal"

# the metal-only rehearsal on the released slice (make slice-rehearsal)
[files]
synth = "build/slice/results/asap7/sjf_slice/base/1_2_yosys.v"
odb = "build/slice/results/asap7/sjf_slice/rehearsal/6_final.odb"
gds = "build/slice/results/asap7/sjf_slice/rehearsal/6_final.gds"

[frozen]
start = "build/slice/results/asap7/sjf_slice/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a fix in metal reconnects spare cells and routes only the nets whose pins changed, on M2 to M6, so every cell, the fill, the pins and the outline stay as released, and nothing above M6 may change"
